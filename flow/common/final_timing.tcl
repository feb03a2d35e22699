source $::env(DESIGN_FLOW_DIR)/common/stage_timing.tcl

report_stage_timing 6_final
