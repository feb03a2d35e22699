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
# The wiring obstructions cover the whole keep-out. A pin that touches an
# obstruction counts as a short for the router, so the fuse pins' own layer
# stands back KEEPOUT_CLEARANCE beside each pin, which leaves room for the
# pin's own track alone. Metal1 stands back along the west face, where the
# cut rows' rails end.
source $::env(DESIGN_FLOW_DIR)/common/pin_util.tcl
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round($::env(KEEPOUT_CLEARANCE) * $dbu)}]
set gap [expr {round(0.1 * $dbu) + $clearance}]
set right [$die xMax]
set top [$die yMax]
set west_gaps {}
set south_gaps {}
foreach pin [fuse_pins] {
  lassign $pin name layer face x y
  if {$face eq "west"} {
    lappend west_gaps [expr {round($y * $dbu)}]
  } else {
    lappend south_gaps [expr {round($x * $dbu)}]
  }
}

proc keepout_obstruction { layer x1 y1 x2 y2 } {
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
}

keepout_obstruction Metal1 [expr {$keepout_left + $clearance}] $keepout_bottom $right $top
foreach layer {Metal4 Metal5 TopMetal1} {
  keepout_obstruction $layer $keepout_left $keepout_bottom $right $top
}

# Metal2: the data pins on the south face
keepout_obstruction Metal2 $keepout_left [expr {$keepout_bottom + $clearance}] $right $top
set from $keepout_left
foreach centre [lsort -integer $south_gaps] {
  keepout_obstruction Metal2 $from $keepout_bottom [expr {$centre - $gap}] [expr {$keepout_bottom + $clearance}]
  set from [expr {$centre + $gap}]
}
keepout_obstruction Metal2 $from $keepout_bottom $right [expr {$keepout_bottom + $clearance}]

# Metal3: the control and address pins on the west face
keepout_obstruction Metal3 [expr {$keepout_left + $clearance}] $keepout_bottom $right $top
set from $keepout_bottom
foreach centre [lsort -integer $west_gaps] {
  keepout_obstruction Metal3 $keepout_left $from [expr {$keepout_left + $clearance}] [expr {$centre - $gap}]
  set from [expr {$centre + $gap}]
}
keepout_obstruction Metal3 $keepout_left $from [expr {$keepout_left + $clearance}] $top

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
