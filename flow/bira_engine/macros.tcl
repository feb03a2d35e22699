source $::env(DESIGN_FLOW_DIR)/common/macro_util.tcl

lassign [core_box] core_left core_bottom core_right core_top
set channel $::env(MACRO_CHANNEL)

# ROW COUNTERS
# The macro's pins are on its lower edge in R0. MX turns them north, towards
# the front end, while the macro stays flush with the south edge.
set rowcnt [instances_of RM_IHPSG13_2P_256x16*]
if {[llength $rowcnt] != 1} {
  error "expected one row-counter memory, found [llength $rowcnt]"
}
place_fixed [lindex $rowcnt 0] $core_left $core_bottom MX

# FAIL LOGS
# Both logs face south along the north edge. The northeast corner stays free
# for the result port and the top-side pins.
set logs [instances_of RM_IHPSG13_1P_512x32*]
if {[llength $logs] != 2} {
  error "expected two fail-log memories, found [llength $logs]"
}
set x $core_left
foreach log $logs {
  lassign [master_size $log] width height
  place_fixed $log $x [expr {$core_top - $height}] R0
  set x [expr {$x + $width + $channel}]
}
