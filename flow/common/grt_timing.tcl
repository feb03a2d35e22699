source $::env(DESIGN_FLOW_DIR)/common/stage_timing.tcl

estimate_parasitics -global_routing
report_stage_timing 5_1_grt
