# GRID VIA REPAIR
# Where a row's rail starts under a Metal5 strap of the memory grid, the core
# grid's stacked via from Metal1 to TopMetal1 lands on the strap's own
# TopVia1 array, and the two arrays break the cut rules. The smaller array is
# removed, since the rail already reaches TopMetal1 through the strap.
set block [ord::get_db_block]
set removed 0

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set arrays {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getTopLayer] getName] ne "TopMetal1"} {
        continue
      }
      lappend arrays [list [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}] $box]
    }
  }
  set arrays [lsort -integer -decreasing -index 0 $arrays]

  set kept {}
  foreach entry $arrays {
    set box [lindex $entry 1]
    set overlaps 0
    foreach other $kept {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
          [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        set overlaps 1
        break
      }
    }
    if {$overlaps} {
      odb::dbSBox_destroy $box
      incr removed
    } else {
      lappend kept $box
    }
  }
}
puts "Grid vias: $removed overlapping TopVia1 arrays removed"
