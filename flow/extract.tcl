# Parasitics of a routed stage, for the reports and the ECO

source flow/setup.tcl
set stage $::env(REPORT_STAGE)
load_stage $stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::build/$stage.spef
