model.patch
cases.patch
tb.patch
