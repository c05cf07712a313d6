model.patch
cases.patch
