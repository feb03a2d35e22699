# AREA AND OUTLINE HELPERS

# Flops are counted at the size of the scan flop that replaces them, so that
# the start utilization holds after the swap.
proc scan_twin { master_name } {
  if {[regexp {^sg13g2_dfrbpq?_([12])$} $master_name -> drive]} {
    return sg13g2_sdfrbp_$drive
  }
  return ""
}

proc master_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

proc design_areas { } {
  set db [ord::get_db]
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set cells [expr {$cells + [master_area $master]}]
  }
  list $cells $macros
}

proc snap_up { value step } {
  expr {ceil($value / $step - 1e-9) * $step}
}

# Sets the die and core for the flow's floorplan step, which then takes
# DIE_AREA and CORE_AREA in place of the utilization. The core starts on a
# whole site across and a whole row up.
proc set_outline { core_width core_height margin } {
  set margin_x [snap_up $margin 0.48]
  set margin_y [snap_up $margin 3.78]
  set die_width [expr {$core_width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]
  set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  unset -nocomplain ::env(CORE_UTILIZATION)
  puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
}
