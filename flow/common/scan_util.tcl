# SCAN HELPERS

proc scan_flop_masters { } {
  return {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
}

proc is_scan_flop { inst } {
  expr {[[$inst getMaster] getName] in [scan_flop_masters]}
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# Follows a net back through buffers and inverter pairs, which repair also
# uses, and reports whether the port drives it at its own polarity.
proc driven_by_port { net port } {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {!$inverted}]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} $master -> kind]} {
        set next [[[$iterm getInst] findITerm A] getNet]
        set inverted [expr {$inverted ^ ($kind eq "inv")}]
      }
    }
    set net $next
  }
  return 0
}

proc net_has_loads { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

# Removes the buffers and tie cells that drove a net which has lost its last
# load, walking back through their inputs.
proc remove_dead_drivers { net } {
  if {[net_has_loads $net]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|tielo|tiehi|inv)_} $master] && ![regexp {^sg13g2_tie} $master]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Joins a port or pin to a new driver, dropping what drove it before.
proc move_sink_to { sink net } {
  set old [$sink getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $sink disconnect
    remove_dead_drivers $old
  }
  $sink connect $net
}
