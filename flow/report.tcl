# Timing of one stage in one mode, with the layout figures that the run table takes

source flow/setup.tcl
set mode $::env(MODE)
set stage $::env(REPORT_STAGE)
load_stage $stage
set ::clock_tree_built [expr {![string match {[45]_*} $stage]}]
read_constraints $::env(SDC_[string toupper $mode])
check_constrained
# Routed stages are timed on their extraction, the others on placement estimates
set spef $::build/$stage.spef
if {[file exists $spef] && [file mtime $spef] >= [file mtime $::build/$stage.odb]} {
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics placement
}

set reports $::build/reports
file mkdir $reports
set prefix $reports/${stage}_$mode

# Paths
with_output_to_variable paths {
    report_checks -path_delay max -corner ss -group_path_count 30 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
set file [open $prefix.paths.rpt w]
puts $file $paths
close $file

with_output_to_variable endpoints {
    report_checks -path_delay max -corner ss -group_path_count 200 -endpoint_path_count 1 -format end -digits 1
}
set file [open $prefix.endpoints.rpt w]
puts $file $endpoints
close $file

# Worst slack of the paths through one kind of endpoint
proc worst_setup {args} {
    set paths [find_timing_paths -path_delay max -corner ss {*}$args]
    if {![llength $paths]} {
        error "no path found for $args"
    }
    format %.1f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

# Figures
set srams [get_cells [lmap column [sram_columns] { [dict get $column inst] getName }]]
set ports_in [worst_setup -from [all_inputs]]
set ports_out [worst_setup -to [all_outputs]]
set srams_in [worst_setup -to $srams]
set srams_out [worst_setup -from $srams]

set block [ord::get_db_block]
set cells 0
set slvt 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} { incr slvt }
    if {[string match SDFH* [$master getName]]} { incr flops }
}
set core [$block getCoreArea]
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]

# Limits on slew, load and fanout
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set file [open $prefix.limits.rpt w]
puts $file $limits
close $file

set figures [dict create \
    mode $mode corner ss parasitics $parasitics \
    setup_wns_ps [format %.1f [worst_slack -max -corner ss]] \
    setup_tns_ps [format %.1f [total_negative_slack -max -corner ss]] \
    setup_wns_ff_ps [format %.1f [worst_slack -max -corner ff]] \
    hold_wns_ps [format %.1f [worst_slack -min -corner ff]] \
    hold_tns_ps [format %.1f [total_negative_slack -min -corner ff]] \
    hold_wns_ss_ps [format %.1f [worst_slack -min -corner ss]] \
    limit_misses [regexp -all -line {VIOLATED} $limits] \
    input_wns_ps $ports_in output_wns_ps $ports_out sram_in_wns_ps $srams_in sram_out_wns_ps $srams_out \
    cells $cells scan_flops $flops slvt_share [format %.3f [expr {double($slvt) / $cells}]] \
    cell_area_um2 [format %.1f $cell_area] \
    utilization [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]]
set drc $reports/${stage}_drc.rpt
if {[file exists $drc]} {
    set channel [open $drc]
    dict set figures router_violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
if {$::clock_tree_built} {
    dict set figures port_offset_ps [format %.1f [report_port_arrivals $prefix.arrivals.rpt]]
}
set file [open $prefix.figures w]
dict for {key value} $figures {
    puts $file "$key $value"
}
close $file
dict for {key value} $figures {
    puts "report: $key $value"
}
