model.patch
cases.patch
rtl.patch
