# FUSE BANK KEEP-OUT
# The keep-out takes KEEPOUT_WIDTH of the die's width and KEEPOUT_HEIGHT of
# its height in the northeast corner. Its west face is moved out to the next
# Metal2 track (0.48 um) and its south face to the next Metal3 track
# (0.42 um), so that the fuse programmer's pins on those faces stand on
# tracks and on the manufacturing grid. Returns {left bottom} in database
# units.
proc keepout_corner {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set left [expr {[$die xMax] - round($::env(KEEPOUT_WIDTH) * [$die dx])}]
  set bottom [expr {[$die yMax] - round($::env(KEEPOUT_HEIGHT) * [$die dy])}]
  set x_pitch [expr {round(0.48 * $dbu)}]
  set y_pitch [expr {round(0.42 * $dbu)}]
  list [expr {($left / $x_pitch) * $x_pitch}] [expr {($bottom / $y_pitch) * $y_pitch}]
}

# FUSE PROGRAMMER PINS
# Control and address pins on the west face (Metal3, 2.52 um apart), data
# pins on the south face (Metal2, 2.4 um apart), each 0.8 um long and ending
# on the face. Returns {name layer face x y} per pin, the centre in um.
proc fuse_pins {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [keepout_corner] left bottom
  set left [expr {$left / double($dbu)}]
  set bottom [expr {$bottom / double($dbu)}]
  set pins {}
  set y [expr {ceil(($bottom + 20) / 0.42 - 1e-6) * 0.42}]
  foreach name [port_names {fuse_valid fuse_ready fuse_addr*}] {
    lappend pins [list $name Metal3 west [expr {$left - 0.4}] $y]
    set y [expr {$y + 2.52}]
  }
  set x [expr {ceil(($left + 20) / 0.48 - 1e-6) * 0.48}]
  foreach name [port_names {fuse_data*}] {
    lappend pins [list $name Metal2 south $x [expr {$bottom - 0.4}]]
    set x [expr {$x + 2.4}]
  }
  return $pins
}
