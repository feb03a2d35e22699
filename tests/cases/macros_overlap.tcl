source $::env(DESIGN_FLOW_DIR)/bira_engine/macros.tcl

# The second fail log is moved onto the first, which the placed design
# checks must refuse.
set logs [instances_of RM_IHPSG13_1P_512x32*]
lassign [[lindex $logs 0] getLocation] x y
[lindex $logs 1] setPlacementStatus PLACED
[lindex $logs 1] setLocation [expr {$x + 100000}] $y
[lindex $logs 1] setPlacementStatus FIRM
