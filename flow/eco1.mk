# ECO 1 on the routed release 1.1 database
