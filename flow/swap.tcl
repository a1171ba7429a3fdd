# Scan swap on the floorplan, ahead of placement

source flow/setup.tcl
source flow/scan.tcl
load_stage 3_pdn

swap_scan_flops
global_connect
save_stage 4_scan
