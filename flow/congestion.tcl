# Global route of a placed stage for its congestion: the flow's layers and adjustment, the
# router's report and its guides, from which scripts/congestion_map.py draws the map. Nothing is
# saved to the stage; the flow's own global route stage (flow/groute.tcl) follows the tree.

source flow/setup.tcl
load_stage $::env(CONGESTION_STAGE)
read_constraints $::env(SDC_FUNC)
set out $::env(CONGESTION_OUT)
file mkdir $out

set_global_routing_layer_adjustment $::settings(min_signal_layer)-$::settings(max_signal_layer) \
    $::settings(routing_adjustment)
# Overflow is reported and drawn here, not stopped on, so that a crowded placement can be judged.
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
puts "congestion: $::env(CONGESTION_STAGE) routed globally, guides and report in $out"
