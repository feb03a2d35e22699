# Run from the project's root in the layout tool, once per level, corner and mode, as tools/flat.mk does:
# LEVEL=bira_top CORNER=slow SIGNOFF_MODE=func OUT=DIR TOP_NETLIST=V TOP_SPEF=S ENGINE_NETLIST=V ENGINE_SPEF=S

# INPUTS
foreach name {LEVEL CORNER SIGNOFF_MODE OUT ENGINE_NETLIST ENGINE_SPEF} {
  if {![info exists ::env($name)]} {
    error "flat_timing: $name is not set"
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
if {$level ni {bira_top bira_engine}} {
  error "flat_timing: LEVEL must be bira_top or bira_engine, not $level"
}
if {$mode ni {func shift}} {
  error "flat_timing: SIGNOFF_MODE must be func or shift, not $mode"
}
set inputs [list $::env(ENGINE_NETLIST) $::env(ENGINE_SPEF)]
if {$level eq "bira_top"} {
  foreach name {TOP_NETLIST TOP_SPEF} {
    if {![info exists ::env($name)]} {
      error "flat_timing: $name is not set"
    }
    lappend inputs $::env($name)
  }
}
foreach path $inputs {
  if {![file exists $path]} {
    error "flat_timing: missing input $path"
  }
}

# The top is laid out on the engine's views, so an engine routed after the
# top no longer matches the top's pins and parasitics.
if {$level eq "bira_top" && [file mtime $::env(ENGINE_NETLIST)] > [file mtime $::env(TOP_NETLIST)]} {
  error "flat_timing: $::env(ENGINE_NETLIST) is newer than $::env(TOP_NETLIST), route the top again"
}
file mkdir $::env(OUT)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# LIBRARIES
# One corner per session. The kit characterizes its memories at -55 C for the
# fast corner, so they are read at that temperature beside the cells at -40 C.
switch -- $corner {
  slow { set cell_corner slow_1p08V_125C; set memory_corner slow_1p08V_125C; set checks {max} }
  typ  { set cell_corner typ_1p20V_25C;   set memory_corner typ_1p20V_25C;   set checks {max min} }
  fast { set cell_corner fast_1p32V_m40C; set memory_corner fast_1p32V_m55C; set checks {min} }
  default { error "flat_timing: CORNER must be slow, typ or fast, not $corner" }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach memory {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_corner.lib
}

# NETLISTS
read_verilog $::env(ENGINE_NETLIST)
if {$level eq "bira_top"} {
  read_verilog $::env(TOP_NETLIST)
}
link_design $level

if {$level eq "bira_top"} {
  set engines [lsort [lmap cell [get_cells -filter "ref_name == bira_engine" *] { get_full_name $cell }]]
  if {$engines ne {u_eng0 u_eng1 u_eng2 u_eng3}} {
    error "flat_timing: expected the engines u_eng0 to u_eng3, found $engines"
  }
} else {
  set engines {bira_engine}
}

# ANTENNA DIODES
# The routed netlists leave out the antenna diodes as physical cells, but the
# SPEF still has their pins and the wire to them, up to 35 fF on a boundary
# net beside an engine pin. The diodes are made again from the SPEF's
# connections, so that the reader keeps that load.
proc spef_diodes { spef } {
  set names {}
  set net ""
  set diodes {}
  set anchors {}
  set channel [open $spef]
  while {[gets $channel line] >= 0} {
    switch -glob -- $line {
      {\*D_NET *} {
        set net [lindex [split $line] 1]
      }
      {\*I *sg13g2_antennanp*} {
        lappend diodes [list [lindex [split $line] 1] $net]
      }
      {\*I * bira_engine} {
        # engine pins are hierarchical and slow to look up
      }
      {\*I *} {
        if {![dict exists $anchors $net]} {
          dict set anchors $net [lindex [split $line] 1]
        }
      }
      {\*[0-9]*} {
        dict set names {*}[lrange [split $line] 0 1]
      }
    }
  }
  close $channel
  lmap diode $diodes {
    lassign $diode pin net
    set anchor [expr {[dict exists $anchors $net] ? [dict get $anchors $net] : ""}]
    lmap node [list $pin $anchor $net] {
      lassign [split $node :] object port
      set object [expr {[dict exists $names $object] ? [dict get $names $object] : $object}]
      string map {\\ ""} [expr {$port eq "" ? $object : "$object/$port"}]
    }
  }
}

# Every net is looked up before the first diode is connected, because a
# lookup after an edit rebuilds the session's net index, which takes 30 ms.
proc restore_diodes { diodes prefix } {
  set nets [lmap diode $diodes {
    lassign $diode pin anchor net
    expr {$anchor ne "" ? [[sta::find_pin $prefix$anchor] net] : [sta::find_net $prefix$net]}
  }]
  foreach diode $diodes net_object $nets {
    lassign $diode pin anchor net
    make_instance [file dirname $prefix$pin] sg13g2_antennanp
    set pin_object [sta::find_pin $prefix$pin]
    if {$net_object in {"" NULL} || $pin_object in {"" NULL} || ![connect_pin $net_object $pin_object]} {
      error "flat_timing: cannot connect $prefix$pin to $prefix$net"
    }
  }
  llength $diodes
}

# PARASITICS
set engine_diodes [spef_diodes $::env(ENGINE_SPEF)]
if {$level eq "bira_top"} {
  set diodes [restore_diodes [spef_diodes $::env(TOP_SPEF)] ""]
  foreach engine $engines {
    incr diodes [restore_diodes $engine_diodes $engine/]
  }
  read_spef $::env(TOP_SPEF)
  foreach engine $engines {
    read_spef -path $engine $::env(ENGINE_SPEF)
  }
} else {
  set diodes [restore_diodes $engine_diodes ""]
  read_spef $::env(ENGINE_SPEF)
}
puts "flat_timing: $diodes antenna diodes restored"

# A driver without parasitics is accepted only where nothing else is on its
# net, such as an unused Q_N or memory output.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial != 0} {
  error "flat_timing: partially annotated nets\n$annotation"
}
set bare_loaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin in {"" NULL}} {
    error "flat_timing: unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} {
    incr bare_loaded
  }
}
if {$bare_loaded > 0} {
  error "flat_timing: $bare_loaded loaded nets have no parasitics"
}

# CONSTRAINTS
# The port delays take the register nearest the mean clock arrival as their
# reference, as at sign-off. The top's own sign-off sees the engines as
# blocks, so its mean is taken over the top's registers alone. Here the
# engines' 29,832 registers, 28 times the top's own, would set it, so the
# constraints are first read without the tree to create the clocks, the
# top's reference registers are found by the same rule, and the constraints
# are read again naming them.
proc top_reference { clock } {
  set head "($clock ^) r "
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match u_eng* [get_full_name $pin]] || [get_property $cell is_memory]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      continue
    }
    lappend times [list [get_full_name $pin] [expr {($early + $late) / 2}]]
  }
  if {[llength $times] == 0} {
    error "flat_timing: no register of the top is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $times { lindex $entry 1 }]] / [llength $times]}]
  set ranked [lmap entry $times { list [expr {abs([lindex $entry 1] - $mean)}] [lindex $entry 0] }]
  set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
  puts [format "Top reference for %s: %s, %d registers, mean %.4f ns" $clock [lindex $best 1] [llength $times] $mean]
  return [lindex $best 1]
}

if {$level eq "bira_top"} {
  set ::clock_tree_built 0
  read_sdc constraints/$level.sdc
  set_propagated_clock [all_clocks]
  set ::top_port_reference [dict create clk [top_reference clk]]
  if {$mode eq "func"} {
    dict set ::top_port_reference axi_clk [top_reference axi_clk]
  }
}
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# A path end is printed with the digits of the last report, so one report
# with four digits is made first.
report_checks -path_delay max -digits 4 > /dev/null

# ENGINE CLOCK REFERENCE
# The engine's port delays count from the mean clock arrival at its own
# registers. Memories are no sinks of the tree.
proc clock_reference { prefix } {
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![string match $prefix* [get_full_name $pin]]} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      continue
    }
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    incr count
  }
  if {$count == 0} {
    error "flat_timing: no clocked registers under '$prefix'"
  }
  list [expr {$late / $count}] [expr {$early / $count}] $count
}

# BOUNDARY PATHS
# In the top, a pin is timed at the engine's own leaf pin on the boundary net:
# the first engine pin of an input path and the last of an output path. The
# whole boundary wire then counts on the top's side. Alone, the engine is
# timed at its ports.
proc launch_edge { path_end } {
  with_output_to_variable text { sta::report_path_end $path_end }
  if {![regexp -line {^\s*\S+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $text -> time]} {
    error "flat_timing: no launch edge in\n$text"
  }
  return $time
}

proc boundary_point { path_end prefix port direction } {
  set found ""
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    if {($prefix ne "" && [string match $prefix* $name]) || ($prefix eq "" && $name eq $port)} {
      set found $point
      if {$direction eq "input"} {
        break
      }
    }
  }
  return $found
}

set ports [open $::env(OUT)/ports.txt w]
puts $ports "# corner $corner mode $mode period [get_property [get_clocks clk] period]"
puts $ports "# instance pin direction check status slack arrival required launch capture clock_late clock_early pin_late pin_early boundary_pin startpoint endpoint"
set worst_boundary ""
set engine_clocks {}
foreach engine $engines {
  if {$level eq "bira_top"} {
    set prefix $engine/
    set clock_pin [get_pins $engine/clk]
    set objects [get_pins $engine/*]
  } else {
    set prefix ""
    set clock_pin [get_ports clk]
    set objects [get_ports *]
  }
  set objects [lsort -dictionary -index 0 [lmap object $objects { list [get_full_name $object] $object }]]
  lassign [clock_reference $prefix] clock_late clock_early registers
  set pin_late [get_property $clock_pin arrival_max_rise]
  set pin_early [get_property $clock_pin arrival_min_rise]
  lappend engine_clocks [format "%s %d %.4f %.4f %.4f %.4f" $engine $registers $pin_late $pin_early $clock_late $clock_early]

  foreach entry $objects {
    lassign $entry full_name object
    set name [string range $full_name [string length $prefix] end]
    if {$name eq "clk"} {
      continue
    }
    set direction [get_property $object direction]
    foreach check $checks {
      set label [expr {$check eq "max" ? "setup" : "hold"}]
      set ends [find_timing_paths -through $object -path_delay $check -group_path_count 1 -unconstrained]
      set worst ""
      foreach path_end $ends {
        if {[$path_end is_unconstrained]} {
          puts $ports [format "%s %s %s %s unconstrained - - - - - - - - - - %s %s" $engine $name $direction $label \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
          continue
        }
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
          set worst $path_end
        }
      }

      # Pins without a path
      if {$worst eq ""} {
        if {[llength $ends] == 0} {
          set inside {}
          foreach inside_pin [get_pins -quiet -of_objects [get_nets -quiet $prefix$name]] {
            if {[get_property [get_cells -of_objects $inside_pin] ref_name] ne "sg13g2_antennanp"} {
              lappend inside $inside_pin
            }
          }
          if {[llength $inside] == 0} {
            set status unconnected
          } elseif {[sta::pin_sim_logic_value [lindex $inside 0]] in {0 1}} {
            set status constant
          } else {
            set status untimed
          }
          puts $ports [format "%s %s %s %s %s - - - - - %.4f %.4f %.4f %.4f - - -" $engine $name $direction $label $status \
            $clock_late $clock_early $pin_late $pin_early]
        }
        continue
      }

      set point [boundary_point $worst $prefix $name $direction]
      if {$point eq ""} {
        error "flat_timing: the worst path through $prefix$name does not pass its boundary"
      }
      set slack [get_property $worst slack]
      puts $ports [format "%s %s %s %s timed %.4f %.4f %.4f %.4f %.4f %.4f %.4f %.4f %.4f %s %s %s" $engine $name $direction $label \
        $slack [get_property $point arrival] [get_property $point required] [launch_edge $worst] \
        [expr {[$worst target_clk_time] * 1e9}] $clock_late $clock_early $pin_late $pin_early \
        [get_full_name [get_property $point pin]] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
      if {![dict exists $worst_boundary $label] || $slack < [lindex [dict get $worst_boundary $label] 0]} {
        dict set worst_boundary $label [list $slack $worst]
      }
    }
  }
}
close $ports

# ENGINE OUTPUT LOADS
# The load on each engine output in place, outside the engine: the wire of
# the top's boundary net and the pins on it. The budget check holds it to the
# load that the engine was closed against. In this session the boundary net
# also holds the engine's own wire, so the wire is the total of the top's
# net in the top's SPEF.
proc spef_output_wires { spef } {
  set names {}
  set net_cap 0.0
  set wires {}
  set channel [open $spef]
  while {[gets $channel line] >= 0} {
    switch -glob -- $line {
      {\*D_NET *} {
        set net_cap [lindex [split $line] 2]
      }
      {\*I * O *D bira_engine} {
        lassign [split [lindex [split $line] 1] :] object port
        set object [expr {[dict exists $names $object] ? [dict get $names $object] : $object}]
        dict set wires "$object/$port" $net_cap
      }
      {\*[0-9]*} {
        dict set names {*}[lrange [split $line] 0 1]
      }
    }
  }
  close $channel
  return $wires
}

if {$level eq "bira_top"} {
  set output_wires [spef_output_wires $::env(TOP_SPEF)]
  set loads [open $::env(OUT)/loads.txt w]
  puts $loads "# corner $corner"
  puts $loads "# instance pin wire_pf pins_pf load_pf"
  foreach engine $engines {
    foreach pin [get_pins -filter "direction == output" $engine/*] {
      set net [get_nets -of_objects $pin]
      with_output_to_variable text [list report_net -digits 5 $net]
      if {![dict exists $output_wires [get_full_name $pin]]} {
        error "flat_timing: [get_full_name $pin] is on no net of $::env(TOP_SPEF)"
      }
      set wire [dict get $output_wires [get_full_name $pin]]
      set pins 0.0
      set in_loads 0
      foreach line [split $text \n] {
        if {[string match "Load pins*" $line]} {
          set in_loads 1
        } elseif {$in_loads && [regexp {^\s+(\S+)\s+input\s+\(\S+\)\s+[0-9.eE+-]+-([0-9.eE+-]+)} $line -> load cap]} {
          if {![string match $engine/* $load]} {
            set pins [expr {$pins + $cap}]
          }
        } elseif {$in_loads && [string trim $line] eq ""} {
          set in_loads 0
        }
      }
      puts $loads [format "%s %s %.5f %.5f %.5f" $engine [string range [get_full_name $pin] [string length $engine/] end] $wire $pins [expr {$wire + $pins}]]
    }
  }
  close $loads
}

# CLOCK GROUPS
# Paths through the top's ports are kept apart, because their delays take a
# reference register from the mean over every register of the session, the
# engines' included, where the top's own sign-off sees the top's alone.
set sequential [all_registers]
set gates [get_cells -hierarchical -quiet -filter "is_clock_gate == 1" *]
set selections [list internal [list -from $sequential -to [concat $sequential $gates]] \
                  input [list -from [all_inputs]] output [list -to [all_outputs]]]
if {$level eq "bira_top"} {
  foreach engine $engines {
    set inside [concat [get_cells -quiet -filter "is_sequential == 1" $engine/*] [get_cells -quiet -filter "is_memory == 1" $engine/*]]
    set inside_gates [get_cells -quiet -filter "is_clock_gate == 1" $engine/*]
    lappend selections $engine [list -from $inside -to [concat $inside $inside_gates]]
  }
}

set groups [open $::env(OUT)/groups.txt w]
puts $groups "# corner $corner mode $mode"
puts $groups "# paths group check slack startpoint endpoint"
foreach check $checks {
  set label [expr {$check eq "max" ? "setup" : "hold"}]
  foreach {kind selection} $selections {
    foreach path_end [find_timing_paths {*}$selection -path_delay $check -group_path_count 1 -sort_by_slack] {
      puts $groups [format "%s %s %s %.4f %s %s" $kind [$path_end path_group_name] $label [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
  }
}
close $groups

# EXCERPT
set excerpt [open $::env(OUT)/report.txt w]
puts $excerpt "Timing of $level, corner $corner, mode $mode\n"
puts $excerpt "Engine clock (instance registers clk_pin_late clk_pin_early mean_late mean_early)"
puts $excerpt [join $engine_clocks \n]
puts $excerpt ""
close $excerpt
foreach check $checks {
  set label [expr {$check eq "max" ? "setup" : "hold"}]
  report_worst_slack -$check -digits 4 >> $::env(OUT)/report.txt
  report_tns -$check -digits 4 >> $::env(OUT)/report.txt
  report_checks -path_delay $check -group_path_count 1 -digits 4 >> $::env(OUT)/report.txt
  if {[dict exists $worst_boundary $label]} {
    with_output_to_variable text { sta::report_path_end [lindex [dict get $worst_boundary $label] 1] }
    set excerpt [open $::env(OUT)/report.txt a]
    puts $excerpt "Worst boundary path, $label\n$text"
    close $excerpt
  }
}

with_output_to_variable text { check_setup -verbose }
set excerpt [open $::env(OUT)/report.txt a]
puts $excerpt "Constraint check"
puts $excerpt [expr {[string trim $text] eq "" ? "no warnings" : $text}]
close $excerpt
