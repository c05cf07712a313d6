# Hand-off views of a built revision
