# Tomintoul-MD with wide SRAMs, functional mode: the released constraints

source [file join [file dirname [info script]] tomintoul_func.sdc]

# The 256x256 has a typical view only, like the 256x128, and gets the same wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
