source $::env(DESIGN_FLOW_DIR)/common/stage_timing.tcl

# CONSTRAINTS ON THE BUILT TREE
# Port delays count from the mean clock arrival at the registers, which is
# known only once the tree stands, so the constraints are read again before
# repair.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_cts
