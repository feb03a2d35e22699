# CHANNEL ROWS
# The core grid's TopMetal1 straps in the horizontal channel stop 9.6 um
# above the south engines, so the lowest row's ground rail had no via over
# the engines' width. Its cells were fed along 1.3 mm of Metal1 rail, which
# both drop analyses found as the worst node on VSS. That row is removed
# where it lies over an engine.
set block [ord::get_db_block]
set engine_tops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bira_engine"} {
    set box [$inst getBBox]
    lappend engine_tops [list [$box xMin] [$box xMax] [$box yMax]]
  }
}

set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set spans {}
  foreach top $engine_tops {
    lassign $top left right face
    if {[$box yMin] >= $face && [$box yMin] < $face + $height && [$box xMin] < $right && [$box xMax] > $left} {
      lappend spans [list $left $right]
    }
  }
  if {[llength $spans] == 0} {
    continue
  }

  # Keep the parts of the row beside the engines
  set site [$row getSite]
  set width [$site getWidth]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set start [$box xMin]
  set last [$box xMax]
  odb::dbRow_destroy $row
  set index 0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    set end [expr {$start + (($left - $start) / $width) * $width}]
    if {$end > $start} {
      odb::dbRow_create $block "${name}_$index" $site $start [lindex $origin 1] $orient HORIZONTAL [expr {($end - $start) / $width}] $width
      incr index
    }
    set start [expr {max($start, [$box xMin] + (($right - [$box xMin] + $width - 1) / $width) * $width)}]
  }
  if {$last > $start} {
    odb::dbRow_create $block "${name}_$index" $site $start [lindex $origin 1] $orient HORIZONTAL [expr {($last - $start) / $width}] $width
  }
  incr removed
}
puts "Rows cut over the engines' north faces: $removed"
