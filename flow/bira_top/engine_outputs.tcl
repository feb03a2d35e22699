source $::env(DESIGN_FLOW_DIR)/common/scan_stitch.tcl

# ENGINE OUTPUT BUFFERS
# The engine is closed against a load of 20 fF on each output, but in place
# its outputs drove up to 0.11 pF of wire and gates. Each output therefore
# gets a buffer of its own, fixed on the nearest free sites outside the face
# that the pin is on, and the top's repair drives the rest of the net from
# there. The short net from the pin and its buffer are kept from repair,
# which would move, remove or buffer them. The antenna diode that the
# buffer's input needs is fixed beside it here, because legalizing it later
# took one 170 um away.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster $::env(ENGINE_OUTPUT_BUFFER)]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set width [$buffer getWidth]
set height [$buffer getHeight]

# Sites already taken by fixed cells, per row origin
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc is_free { taken y left right } {
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    if {$left < [lindex $span 1] && $right > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# The nearest free site to (x, y) in any row that lies clear of every block.
proc nearest_site { block taken x y width height } {
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {abs($row_y - $y) > 200 * [$block getDbUnitsPerMicron]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set first [$box xMin]
    set last [expr {[$box xMax] - $width}]
    set start [expr {$first + max(0, ($x - $width / 2 - $first) / $site) * $site}]
    set start [expr {min($start, $first + (($last - $first) / $site) * $site)}]
    foreach direction {1 -1} {
      for {set left [expr {$direction > 0 ? $start : $start - $site}]} \
          {$left >= $first && $left <= $last} {incr left [expr {$direction * $site}]} {
        set right [expr {$left + $width}]
        set clear 1
        foreach other $blocks {
          if {$left < [$other xMax] && $right > [$other xMin] && $row_y < [$other yMax] && $row_y + $height > [$other yMin]} {
            set clear 0
            break
          }
        }
        if {!$clear || ![is_free $taken $row_y $left $right]} {
          continue
        }
        set distance [expr {abs($left + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $left $row_y [$row getOrient]]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "engine_outputs: no free site near ([expr {$x / double([$block getDbUnitsPerMicron])}], [expr {$y / double([$block getDbUnitsPerMicron])}])"
  }
  return [lrange $best 1 end]
}

set placed 0
foreach engine [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $engines] {
  foreach iterm [$engine getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      error "engine_outputs: [$engine getName]/[[$iterm getMTerm] getName] drives a port directly"
    }
    set pin [[$iterm getMTerm] getName]
    set label [string map {[ _ ] {}} "[$engine getName]_$pin"]
    set inst [odb::dbInst_create $block $buffer "engine_out_$label"]
    set output [odb::dbNet_create $block "engine_out_${label}_net"]
    foreach load [$net getITerms] {
      if {[$load getInst] ne $engine} {
        $load disconnect
        $load connect $output
      }
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output

    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [nearest_site $block $taken $x $y $width $height] left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    dict lappend taken $bottom [list $left [expr {$left + $width}]]

    set protection [odb::dbInst_create $block $diode "engine_out_${label}_diode"]
    [$protection findITerm A] connect $net
    lassign [nearest_site $block $taken [expr {$left + $width / 2}] [expr {$bottom + $height / 2}] \
      [$diode getWidth] [$diode getHeight]] diode_left diode_bottom diode_orient
    $protection setOrient $diode_orient
    $protection setLocation $diode_left $diode_bottom
    $protection setPlacementStatus FIRM
    dict lappend taken $diode_bottom [list $diode_left [expr {$diode_left + [$diode getWidth]}]]
    $net setDoNotTouch 1
    puts [format "engine output %s/%s buffered at (%.2f %.2f), %.1f um from the pin" \
      [$engine getName] $pin [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
      [expr {(abs($left + $width / 2 - $x) + abs($bottom + $height / 2 - $y)) / double($dbu)}]]
    incr placed
  }
}
global_connect
puts "Engine outputs buffered: $placed"
