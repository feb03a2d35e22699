# MACRO HELPERS

proc instances_of { master_pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc core_box { } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {$value / double($dbu)}
  }
}

proc master_size { inst } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Rounds up to the 5 nm manufacturing grid.
proc on_grid { value } {
  expr {ceil($value * 200.0 - 1e-6) / 200.0}
}

proc place_fixed { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list [on_grid $x] [on_grid $y]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
