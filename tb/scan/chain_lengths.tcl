proc read_chains {report} {
  set chains {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain\s+(\d+)\s+flops\s+(\d+)\s.*\sfrom\s+(\S+)\s+into\s+(\S+)} $line -> chain flops source target]} {
      dict set chains $chain [list $flops $source $target]
    }
  }
  close $channel
  if {[dict size $chains] == 0} {
    puts stderr "chain_lengths: no chains in $report"
    exit 1
  }
  return $chains
}

proc count_cells {netlist pattern} {
  set count 0
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {[regexp "^\\s*($pattern)\\s+\\S+\\s*\\(" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

if {[llength $argv] ni {2 4}} {
  puts stderr "usage: chain_lengths.tcl ENGINE_REPORT ENGINE_NETLIST ?TOP_REPORT TOP_NETLIST?"
  exit 1
}
lassign $argv engine_report engine_netlist top_report top_netlist

# ENGINE
set engine_lengths {}
dict for {chain entry} [read_chains $engine_report] {
  dict set engine_lengths $chain [lindex $entry 0]
}
set engine_flops [count_cells $engine_netlist {sg13g2_\w*df\w*}]
set lengths $engine_lengths
set flops $engine_flops

# TOP
# A top chain starts with the engine chain that its report line names.
if {$top_report ne ""} {
  set lengths {}
  dict for {chain entry} [read_chains $top_report] {
    lassign $entry top_length source target
    if {![regexp {^u_eng\d+/scan_out\[(\d+)\]$} $source -> engine_chain]
        || ![dict exists $engine_lengths $engine_chain]} {
      puts stderr "chain_lengths: chain $chain starts at $source, which is no engine chain"
      exit 1
    }
    dict set lengths $chain [expr {$top_length + [dict get $engine_lengths $engine_chain]}]
  }
  set engines [count_cells $top_netlist bira_engine]
  set flops [expr {[count_cells $top_netlist {sg13g2_\w*df\w*}] + $engines * $engine_flops}]
}

# ARGUMENTS
dict for {chain length} $lengths {
  puts "+length$chain=$length"
}
puts "+scan_flops=$flops"
