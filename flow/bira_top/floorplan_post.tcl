source $::env(DESIGN_FLOW_DIR)/common/scan_swap.tcl

# FUSE BANK KEEP-OUT
# The northeast corner belongs to the die's repair fuse bank. Rows are cut
# back, and cells and signal wires are blocked on every layer up to
# TopMetal1, so only the TopMetal2 grid crosses it.
source $::env(DESIGN_FLOW_DIR)/bira_top/keepout.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
lassign [keepout_corner] keepout_left keepout_bottom

odb::dbBlockage_create $block $keepout_left $keepout_bottom [$die xMax] [$die yMax]
# The wiring obstructions start KEEPOUT_SEAM inside the west and south faces,
# because the fuse programmer's pins end on those faces and the router counts
# a pin that touches an obstruction as a short.
set seam [expr {round($::env(KEEPOUT_SEAM) * [$block getDbUnitsPerMicron])}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {$keepout_left + $seam}] [expr {$keepout_bottom + $seam}] [$die xMax] [$die yMax]
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} {
    continue
  }
  set site [$row getSite]
  set sites [expr {($keepout_left - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL \
      $sites [$site getWidth]
  }
}
puts [format "Keep-out from (%.2f %.2f) to the northeast corner" \
  [expr {$keepout_left / double([$block getDbUnitsPerMicron])}] \
  [expr {$keepout_bottom / double([$block getDbUnitsPerMicron])}]]
