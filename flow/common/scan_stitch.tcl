source $::env(DESIGN_FLOW_DIR)/common/scan_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAIN ENDS
# A level without hardened blocks runs chain k from scan_in[k] to
# scan_out[k]. A level with engines keeps the netlist's join of scan_in to
# chain k of the engine of quadrant q, and runs the engine's scan_out through
# its own flops to the port of chain (q * n + k). The engines' inputs then stay
# as synthesized, and only the top's ports are rewired.
set chains {}
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm {scan_in[0]}] ne "NULL"} {
    lappend engines $inst
  }
}
if {[llength $engines] == 0} {
  for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
    set sink [$block findBTerm "scan_out\[$k\]"]
    lappend chains $k [list [port_net "scan_in\[$k\]"] $sink $sink]
  }
} else {
  set engine_chains [expr {$::env(SCAN_CHAINS) / [llength $engines]}]
  foreach engine $engines {
    regexp {(\d+)$} [$engine getName] -> quadrant
    for {set k 0} {$k < $engine_chains} {incr k} {
      set chain [expr {$quadrant * $engine_chains + $k}]
      set source [$engine findITerm "scan_out\[$k\]"]
      set net [output_net $engine "scan_out\[$k\]"]

      # The net keeps the port's name after the port moves off it, and the
      # parasitics of both would then be filed under one name.
      if {[$net getName] eq "scan_out\[$chain\]"} {
        $net rename "[$engine getName]_scan_out_$k"
      }
      lappend chains $chain [list $net [$block findBTerm "scan_out\[$chain\]"] $source]
    }
  }
}

proc sink_location { sink } {
  set box [$sink getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FLOP ORDER
# Flops are taken in columns 20 um wide, up one column and down the next, so
# that each scan wire stays within a column.
set column [expr {20 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lassign [$inst getLocation] x y
    set index [expr {$x / $column}]
    set key [expr {$index % 2 ? -$y : $y}]
    lappend flops [list $index $key [$inst getName] $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set flops [lmap entry $flops {lindex $entry 3}]

# PIECES
set count [llength $flops]
set chain_count [expr {[llength $chains] / 2}]
set pieces {}
for {set i 0} {$i < $chain_count} {incr i} {
  set first [expr {$i * $count / $chain_count}]
  set last [expr {($i + 1) * $count / $chain_count - 1}]
  lappend pieces [lrange $flops $first $last]
}

# Each piece goes to the free chain whose anchor is nearest: the engine's
# scan_out pin to the piece's first flop where an engine starts the chain,
# else the chain's port to its last flop.
set assigned [dict create]
foreach piece $pieces {
  set engine_first [expr {[llength $engines] > 0}]
  lassign [[lindex $piece [expr {$engine_first ? 0 : "end"}]] getLocation] x y
  set best ""
  set best_distance Inf
  foreach {chain ends} $chains {
    if {[dict exists $assigned $chain]} {
      continue
    }
    lassign [sink_location [lindex $ends 2]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $chain
      set best_distance $distance
    }
  }
  dict set assigned $best $piece
}

# STITCH
# A chain must not end on the first stage of a synchronizer, because its
# output would then be sampled from a register that can go metastable.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach {chain ends} $chains {
  lassign $ends net sink anchor
  set piece [dict get $assigned $chain]
  set last [lindex $piece end]
  if {[string match *stage1* [$last getName]]} {
    set piece [linsert [lrange $piece 0 end-1] 0 $last]
  }

  set source [expr {[llength $engines] > 0 ? "[[$anchor getInst] getName]/[[$anchor getMTerm] getName]" : "scan_in\[$chain\]"}]
  foreach flop $piece {
    [$flop findITerm SCD] connect $net
    set net [output_net $flop Q]
  }
  move_sink_to $sink $net

  puts $report [format "chain %d  flops %5d  first %s  last %s  from %s  into %s" $chain [llength $piece] \
    [[lindex $piece 0] getName] [[lindex $piece end] getName] $source [$sink getName]]
}
close $report
puts "Scan: [llength $flops] flops stitched into $chain_count chains"
