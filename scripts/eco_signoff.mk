# Sign-off of ECO 1: its checks, views and the routing check of its abstract
