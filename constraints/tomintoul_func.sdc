# Tomintoul-MD functional mode, times in ps and loads in fF

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Clock
# The speed grade's period: 909 ps is 1.1 GHz. It is set here alone; the port budgets below are
# the outside world's share and do not move with it.
set clk_period 909
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {$::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets a wider derate to stand in for the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Test controls
# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizer is in use in this mode.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample stream, north
set sample_inputs [get_ports {smp_valid smp_header smp_data[*]}]
set_input_delay {*}$outside -max 450 $sample_inputs
set_input_delay {*}$outside -min 0 $sample_inputs
set_output_delay {*}$outside -max 450 [get_ports smp_ready]
set_output_delay {*}$outside -min 0 [get_ports smp_ready]

# Coefficient writes, north
set coefficient_inputs [get_ports {coef_valid coef_last coef_data[*]}]
set_input_delay {*}$outside -max 450 $coefficient_inputs
set_input_delay {*}$outside -min 0 $coefficient_inputs
set_output_delay {*}$outside -max 450 [get_ports coef_ready]
set_output_delay {*}$outside -min 0 [get_ports coef_ready]

# Soft bits, south
set_input_delay {*}$outside -max 400 [get_ports llr_ready]
set_input_delay {*}$outside -min 0 [get_ports llr_ready]
set llr_outputs [get_ports {llr_valid llr_data[*] llr_slot[*]}]
set_output_delay {*}$outside -max 400 $llr_outputs
set_output_delay {*}$outside -min 0 $llr_outputs

# Scan ports, west
set_input_delay {*}$outside -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Reset
# The input delay only gives rst_n a clock to start from; the bounds below replace its checks.
set_input_delay {*}$outside 0 [get_ports rst_n]
# rst_n is asynchronous to clk and enters the two-flop synchronizer, so only its wire delay is
# bounded and its hold is not checked.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
