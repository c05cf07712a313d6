model.patch
