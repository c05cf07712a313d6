model.patch
cases.patch
rtl.patch
tb.patch
timing.patch
power.patch
