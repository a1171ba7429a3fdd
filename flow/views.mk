# Hand-off views and their check
