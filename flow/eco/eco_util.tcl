# ECO HELPERS

proc eco_block { } {
  return [ord::get_db_block]
}

proc find_net_named { name } {
  set block [eco_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_inst_named { name } {
  set block [eco_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc is_register { inst } {
  regexp {^sg13g2_(s?dfr|s?df|dll|dlh|s?lgcp|sighold)} [[$inst getMaster] getName]
}

proc is_repeater { inst } {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc item_location { item } {
  if {[string match *dbBTerm* $item]} {
    set box [$item getBBox]
  } else {
    set box [[$item getInst] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_center { inst } {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance { a b } {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc signal_nets_of { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return "NULL"
}

# Nets that carry the same signal as a net, through its tree of buffers
proc buffer_tree { net } {
  set tree [list $net]
  for {set i 0} {$i < [llength $tree]} {incr i} {
    foreach iterm [[lindex $tree $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend tree $next
        }
      }
    }
  }
  return $tree
}

# Start cells with their status and place, so that they can be locked and
# checked after legalization. Cells removed since are left out.
proc start_cells { } {
  set cells {}
  foreach inst [[eco_block] getInsts] {
    lappend cells [$inst getName] [$inst getPlacementStatus] [$inst getLocation]
  }
  return $cells
}

proc remaining_start_cells { cells } {
  set block [eco_block]
  set remaining {}
  foreach {name status location} $cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend remaining $inst $status $location
    }
  }
  return $remaining
}

# Stops the stage if a start cell (a list from remaining_start_cells) left its
# place in STAGE; returns how many moved, which is then 0.
proc require_unmoved { start stage } {
  set moved 0
  foreach {inst status location} $start {
    if {[$inst getLocation] ne $location} {
      incr moved
    }
  }
  if {$moved > 0} {
    error "eco: $moved start cells moved in $stage"
  }
  return $moved
}
