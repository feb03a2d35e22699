source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DESIGN_FLOW_DIR)/common/scan_util.tcl
source $::env(DESIGN_FLOW_DIR)/eco/eco_util.tcl
load_design 6_eco_0_start.odb 6_eco_0_start.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set report [open $::env(REPORTS_DIR)/6_eco_1_patch.rpt w]

# The patch file sets eco_cells, eco_registers, eco_endpoints and
# eco_removed_registers.
source $::env(ECO_PATCH_FILE)

# START CELLS
remove_fillers
set start [start_cells]
set touched [dict create]
proc touch { net } {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# NETS OF THE PATCH
# A net held as it is, such as an engine output ahead of its fixed buffer,
# is read behind its buffers instead.
proc free_net { net } {
  if {![$net isDoNotTouch]} {
    return $net
  }
  foreach candidate [buffer_tree $net] {
    if {![$candidate isDoNotTouch]} {
      return $candidate
    }
  }
  error "eco: [$net getName] is held and has no free buffered copy"
}

proc patch_net { reference } {
  return [free_net [patch_net_as_named $reference]]
}

proc patch_net_as_named { reference } {
  set block [ord::get_db_block]
  switch -- [lindex $reference 0] {
    reg - pin {
      set inst [find_inst_named [lindex $reference 1]]
      set iterm [$inst findITerm [lindex $reference 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set name [lindex [split [lindex $reference 1] \$] 0]
        if {[lindex $reference 2] ne "Q"} {
          append name _[lindex $reference 2]
        }
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
      }
      return $net
    }
    net {
      set net [find_net_named [lindex $reference 1]]
      if {$net eq "NULL"} {
        error "eco: no net [lindex $reference 1] in the layout"
      }
      return $net
    }
    port {
      return [[$block findBTerm [lindex $reference 1]] getNet]
    }
    const {
      set kind [expr {[lindex $reference 1] ? "hi" : "lo"}]
      set name "$::prefix\_tie[incr ::tie_count]"
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tie$kind] $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm L_[string toupper $kind]] connect $net
      lappend ::new_cells $tie
      return $net
    }
    default {
      set net [find_net_named $reference]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $reference]
      }
      return $net
    }
  }
}
set tie_count 0
set new_cells {}
set new_registers {}

# REGISTERS
# New registers become scan flops, as scan replacement makes them, and keep
# their synthesized names.
foreach entry $eco_registers {
  lassign $entry name master clock connections
  if {![regexp {^sg13g2_dfrbpq?_([12])$} $master -> drive]} {
    error "eco: no scan flop for $master of $name"
  }
  set inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp_$drive] [string map {[ \\[ ] \\]} $name]]
  lappend new_registers [list $inst $clock]
}

# GATES
foreach entry $eco_cells {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend new_cells $inst
}
foreach entry $eco_cells {
  lassign $entry name master connections
  set inst [$block findInst $name]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [patch_net $reference]
  }
}
foreach entry $eco_registers register $new_registers {
  set inst [lindex $register 0]
  foreach {pin reference} [lindex $entry 3] {
    if {$pin ne "Q" && $pin ne "Q_N"} {
      [$inst findITerm $pin] connect [patch_net $reference]
    } else {
      patch_net [list reg [$inst getName] $pin]
    }
  }
}

# ENDPOINTS
set old_nets {}
set reconnected 0
foreach entry $eco_endpoints {
  if {[lindex $entry 0] eq "inst"} {
    lassign $entry kind name pin reference
    set iterm [[find_inst_named $name] findITerm $pin]
    set net [patch_net $reference]
    set old [$iterm getNet]
    if {$old eq $net} {
      puts $report "endpoint $name/$pin keeps its net"
      continue
    }
    $iterm disconnect
    $iterm connect $net
  } else {
    lassign $entry kind name reference
    set bterm [$block findBTerm $name]
    set net [patch_net $reference]
    set old [$bterm getNet]
    if {$old eq $net} {
      continue
    }
    $bterm disconnect
    $bterm connect $net
  }
  lappend old_nets $old
  touch $old
  touch $net
  incr reconnected
  puts $report "endpoint $name [lindex $entry 2] from [$old getName] to [$net getName]"
}

# REMOVED REGISTERS
# A removed register leaves its scan chain, which is joined across it.
foreach name $eco_removed_registers {
  set inst [find_inst_named $name]
  set scan_in [[$inst findITerm SCD] getNet]
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SCD"} {
        $load disconnect
        $load connect $scan_in
        touch $scan_in
      }
    }
    if {[load_count $net] > 0} {
      error "eco: removed register $name still drives [load_count $net] loads"
    }
  }
  foreach net [signal_nets_of $inst] {
    lappend old_nets $net
    touch $net
  }
  puts $report "removed register $name"
  odb::dbInst_destroy $inst
}

# SWEEP
# Gates whose outputs have lost every load are removed, back to the
# registers, macros and ports. Cells that the floorplan fixed, such as the
# engines' output buffers, stay.
set swept {}
while {[llength $old_nets] > 0} {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  if {[catch {$net getName}] || [load_count $net] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set live 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [load_count [$output getNet]] > 0} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    foreach input [signal_nets_of $inst] {
      touch $input
      if {$input ne $net} {
        lappend old_nets $input
      }
    }
    lappend swept "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
foreach line $swept {
  puts $report "swept $line"
}

# PLACEMENT
# Each new cell starts at the mean of the cells and ports it connects to,
# taking leaves first, and is then legalized with every start cell locked.
set placed [dict create]
foreach inst [concat [lmap register $new_registers {lindex $register 0}] $new_cells] {
  dict set placed [$inst getName] 0
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst [concat $new_cells [lmap register $new_registers {lindex $register 0}]] {
    set xs {}
    set ys {}
    foreach net [signal_nets_of $inst] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || ([dict exists $placed [$other getName]] && ![dict get $placed [$other getName]])} {
          continue
        }
        lassign [inst_center $other] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        lassign [item_location $bterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
dict for {name done} $placed {
  if {!$done} {
    error "eco: no place found for $name"
  }
}

set start [remaining_start_cells $start]
foreach {inst status location} $start {
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status location} $start {
  if {$status eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set moved [require_unmoved $start legalization]
foreach inst [concat [lmap register $new_registers {lindex $register 0}] $new_cells] {
  foreach net [signal_nets_of $inst] {
    touch $net
  }
}

# LOADS ON BUFFER TREES
# A new cell's input that lands on a net with a buffer tree, such as a reset
# or a register with a large fanout, is moved to the tree's net whose driver
# is nearest, so that the root does not carry a load from across the block.
set tree_moves 0
foreach inst [concat $new_cells [lmap register $new_registers {lindex $register 0}]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match $prefix* [$net getName]]} {
      continue
    }
    set tree [buffer_tree $net]
    if {[llength $tree] < 2} {
      continue
    }
    set here [inst_center $inst]
    set best $net
    set best_distance Inf
    foreach candidate $tree {
      set driver [net_driver $candidate]
      if {$driver eq "NULL" || [$candidate isDoNotTouch]} {
        continue
      }
      set span [distance $here [item_location $driver]]
      if {$span < $best_distance} {
        set best $candidate
        set best_distance $span
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      touch $net
      touch $best
      incr tree_moves
      puts $report "load [$inst getName]/[[$iterm getMTerm] getName] from [$net getName] to [$best getName]"
    }
  }
}

# CLOCK
# A new flop hangs on the nearest leaf buffer of the tree that clocks flops
# from the same source, among those with a free place. The tree's leaves
# take at most 8 sinks, the library's fanout limit, and a leaf is never the
# clock port's own net ahead of the tree.
proc clock_source { net } {
  set inverted 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list none [$net getName] $inverted]
    }
    if {[string match *dbBTerm* $driver]} {
      return [list port [$driver getName] $inverted]
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return [list reg [$inst getName] [[$driver getMTerm] getName] $inverted]
    }
    set inverted [expr {$inverted ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
    set net [[$inst findITerm A] getNet]
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] ne "NULL"} {
    lappend flops $inst
  }
}
set leaf_limit 8
set leaves [dict create]
foreach flop $flops {
  set net [[$flop findITerm CLK] getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && ![string match *dbBTerm* $driver]} {
    dict set leaves [$net getName] $net
  }
}
foreach register $new_registers {
  lassign $register inst clock
  if {[lindex $clock 0] eq "port"} {
    set wanted [list port [lindex $clock 1] 0]
  } else {
    set wanted [list reg [[find_inst_named [lindex $clock 1]] getName] [lindex $clock 2] 0]
  }
  set here [inst_center $inst]
  set leaf "NULL"
  set leaf_distance Inf
  dict for {name net} $leaves {
    if {[load_count $net] >= $leaf_limit} {
      continue
    }
    set span [distance $here [item_location [net_driver $net]]]
    if {$span < $leaf_distance && [clock_source $net] eq $wanted} {
      set leaf $net
      set leaf_distance $span
    }
  }
  if {$leaf eq "NULL"} {
    error "eco: no free clock leaf of $wanted for [$inst getName]"
  }
  [$inst findITerm CLK] connect $leaf
  touch $leaf
  puts $report [format "clock %s on %s (%d sinks now, leaf buffer %s at %.1f um)" [$inst getName] [$leaf getName] \
    [load_count $leaf] [[[net_driver $leaf] getInst] getName] [expr {$leaf_distance / double($dbu)}]]
}

# SCAN CHAINS
# Chains are followed from the engines' scan outputs, or from the scan
# inputs where no engine starts them. A new flop goes into the chain of the
# nearest flop whose chain stays within the balance of 5% and one flop, and
# never after a chain's last flop, so that chain ends keep their ports.
proc chain_loads { net {inverted 0} } {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set flip [string match sg13g2_inv_* $master]
      set next [[$inst findITerm [expr {$flip ? "Y" : "X"}]] getNet]
      if {$next ne "NULL"} {
        lappend loads {*}[chain_loads $next [expr {$inverted ^ $flip}]]
      }
    } elseif {!$inverted && [[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {!$inverted && [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads $bterm
    }
  }
  return $loads
}

set heads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend heads [$iterm getNet]
      }
    }
  }
}
if {[llength $heads] == 0} {
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      lappend heads [$bterm getNet]
    }
  }
}
set chain_of [dict create]
set lengths {}
set chain_ends {}
foreach head $heads {
  set chain [llength $lengths]
  set length 0
  set net $head
  set source [net_driver $net]
  set source [expr {[string match *dbBTerm* $source] ? [$source getName] : "[[$source getInst] getName]/[[$source getMTerm] getName]"}]
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1 || [string match *dbBTerm* [lindex $loads 0]]} {
      break
    }
    set flop [[lindex $loads 0] getInst]
    dict set chain_of [$flop getName] $chain
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  if {[llength $loads] != 1} {
    error "eco: chain from $source forks or stops after $length flops"
  }
  lappend lengths $length
  lappend chain_ends [list $source [[lindex $loads 0] getName]]
}
puts $report "chain lengths before: $lengths (in the order of [lmap ends $chain_ends {lindex $ends 1}])"

foreach register $new_registers {
  set inst [lindex $register 0]
  set here [inst_center $inst]
  set candidates [lsort -integer -index 0 [lmap flop $flops {list [distance $here [inst_center $flop]] $flop}]]
  set after "NULL"
  foreach candidate $candidates {
    set flop [lindex $candidate 1]
    if {$flop eq $inst || ![dict exists $chain_of [$flop getName]]} {
      continue
    }
    set chain [dict get $chain_of [$flop getName]]
    set trial [lreplace $lengths $chain $chain [expr {[lindex $lengths $chain] + 1}]]
    if {[tcl::mathfunc::max {*}$trial] > 1.05 * [tcl::mathfunc::min {*}$trial] + 1} {
      continue
    }
    set next [chain_loads [[$flop findITerm Q] getNet]]
    if {[llength $next] != 1 || [string match *dbBTerm* [lindex $next 0]]} {
      continue
    }
    set after $flop
    break
  }
  if {$after eq "NULL"} {
    error "eco: no chain for [$inst getName]"
  }
  set next [lindex $next 0]
  set link [$next getNet]
  set own [[$inst findITerm Q] getNet]
  $next disconnect
  $next connect $own
  [$inst findITerm SCD] connect $link
  [$inst findITerm SCE] connect [[$after findITerm SCE] getNet]
  foreach net [list $link $own [[$after findITerm SCE] getNet]] {
    touch $net
  }
  dict set chain_of [$inst getName] $chain
  set lengths $trial
  puts $report [format "scan %s into %s after %s, before %s" [$inst getName] [lindex $chain_ends $chain 1] \
    [$after getName] [[$next getInst] getName]]
}
puts $report "chain lengths after: $lengths"

# The stitch report of the patched chains, in the form that scan
# insertion writes, for the scan shift check
set stitch [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach ends $chain_ends length $lengths {
  lassign $ends source target
  regexp {\[(\d+)\]$} $target -> number
  puts $stitch [format "chain %d  flops %5d  from %s  into %s" $number $length $source $target]
}
close $stitch

# SUMMARY
set new_count [expr {[llength $new_cells] + [llength $new_registers]}]
puts $report "cells added $new_count (registers [llength $new_registers]), swept [llength $swept], endpoints reconnected $reconnected, loads moved onto buffer trees $tree_moves, start cells moved $moved"
close $report
set channel [open $::env(RESULTS_DIR)/6_eco_1_patch.nets w]
puts $channel [join [dict keys $touched] \n]
close $channel
set channel [open $::env(RESULTS_DIR)/6_eco_1_patch.cells w]
puts $channel [join [lmap inst [concat [lmap register $new_registers {lindex $register 0}] $new_cells] {$inst getName}] \n]
close $channel
puts "eco: cells added $new_count, swept [llength $swept], endpoints reconnected $reconnected, nets touched [dict size $touched]"

write_db $::env(RESULTS_DIR)/6_eco_1_patch.odb
