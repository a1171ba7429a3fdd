# ECO 1: the patched copy of the sources, its cases and its testbench runs
