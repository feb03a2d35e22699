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
