# ENGINE EDGE DIODES
# The engine's abstract carries no antenna values, so the router cannot see
# the gates behind an engine input or the driver inside the engine on a net
# that leaves it. A diode is placed beside each engine input, just outside the
# engine's edge, and beside each input pin that an engine output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {2 * $dbu}]
set ::edge_diodes 0

proc add_diode { block diode net x y } {
  set inst [odb::dbInst_create $block $diode "edge_diode_$::edge_diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::edge_diodes
}

set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bira_engine"} {
    lappend engines $inst
  }
}

foreach engine $engines {
  set edge [$engine getBBox]
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    # Engine input: the diode goes outside the face that the pin is on.
    if {[$iterm isInputSignal]} {
      set faces [list \
        [expr {$x - [$edge xMin]}] [list [expr {[$edge xMin] - $gap - [$diode getWidth]}] $y] \
        [expr {[$edge xMax] - $x}] [list [expr {[$edge xMax] + $gap}] $y] \
        [expr {$y - [$edge yMin]}] [list $x [expr {[$edge yMin] - $gap - [$diode getHeight]}]] \
        [expr {[$edge yMax] - $y}] [list $x [expr {[$edge yMax] + $gap}]]]
      set nearest Inf
      foreach {distance place} $faces {
        if {$distance < $nearest} {
          set nearest $distance
          set location $place
        }
      }
      add_diode $block $diode $net {*}$location
      continue
    }

    # Engine output: one diode beside each cell input that it drives. A net
    # kept from repair has its buffer and diode beside the pin already.
    if {[$net isDoNotTouch]} {
      continue
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {$cell eq $engine || ![$load isInputSignal] || [[$cell getMaster] isBlock]} {
        continue
      }
      lassign [$cell getLocation] x y
      add_diode $block $diode $net $x $y
    }
  }
}
puts "Edge diodes: $::edge_diodes beside [llength $engines] engines"

global_connect
detailed_placement
check_placement -verbose
