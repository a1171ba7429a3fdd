# Trial route of a placed stage: global route, then the detailed router's first iterations, for the
# markers a floorplan's channels leave. Nothing is saved to the stage.

source flow/setup.tcl
load_stage $::env(TRIAL_STAGE)
read_constraints $::env(SDC_FUNC)
set out $::env(TRIAL_OUT)
file mkdir $out

set_global_routing_layer_adjustment $::settings(min_signal_layer)-$::settings(max_signal_layer) \
    $::settings(routing_adjustment)
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
set category [[ord::get_db_block] findMarkerCategory "Global route"]
set overflow [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "trial route: global route of $::env(TRIAL_STAGE) has $overflow gcell edges over capacity"

# The router stops after a few iterations, so the markers it leaves show where it struggles.
detailed_route -bottom_routing_layer $::settings(min_signal_layer) -top_routing_layer $::settings(max_signal_layer) \
    -droute_end_iter $::env(TRIAL_ITERATIONS) -drc_report_iter_step 1 -output_drc $out/drc.rpt -verbose 1
write_def $out/trial.def
puts "trial route: $::env(TRIAL_STAGE) routed to iteration $::env(TRIAL_ITERATIONS), markers in $out/drc.rpt"
