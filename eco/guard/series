model.patch
cases.patch
rtl.patch
tb.patch
