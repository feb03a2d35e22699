source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DESIGN_FLOW_DIR)/common/stage_timing.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# Hold was repaired at global route on estimated wires, which put 81 fF on a
# long net into u_store where extraction finds 51 fF. The delay cell behind
# it then ran 70 ps faster on the routed wire, and sign-off read +0.018 ns.
# Hold is therefore repaired once more here, on extracted parasitics, with
# the margin that sign-off's minimum RC at the fast corner needs.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# PARASITICS OF THE ROUTED NETS
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_stage_timing 5_2_route_before_eco

# CLOCK NETS THAT DETOURED
# Global routing can send a clock net, with its wide-spaced rule, far round a
# full channel. In the top of 0f199e0 the branch of quadrant 3's second
# stream stage gate that reaches its two northern leaf inverters, 450 um
# away in the vertical channel, was routed 5,298 um round the die's northwest,
# and sign-off read 1.44 ns of slew at those inverters. Routed again after
# the rest, on its own, the same net took the direct way (global route
# 1382 to 1440 um by 1498 to 1958 um). So every clock net whose wire is more
# than three times its pins' half perimeter, and more than 300 um, is routed
# again with the nets of the hold repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set detoured {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set length [$wire getLength]
  set span [pin_span $net]
  if {$length > 300 * $dbu && $length > 3 * $span} {
    dict set detoured [$net getName] $net
    puts [format "Clock net %s detoured: %.1f um of wire for %.1f um between its pins" [$net getName] \
      [expr {double($length) / $dbu}] [expr {double($span) / $dbu}]]
  }
}
puts "[dict size $detoured] clock nets detoured"

# HOLD REPAIR
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -skip_pin_swap -skip_gate_cloning -verbose

# A delay cell can land far from its load, and one broke the slew limit on
# the routed wire, so the new nets are repaired for slew as at placement.
repair_design_helper

# PORTS HELD BY CASE ANALYSIS
# The layout mode holds test_mode low. The timer gives the nets of a constant
# no slew, so no repair has looked at them, while sign-off's slew check reads
# them in every mode. In the top of 5eb6409 one buf_4 drove test_mode to
# u_eng0, u_eng1 and u_eng2 over about 1,750 um, and sign-off read 0.866 ns
# at u_eng0 at the slow corner (limit 0.75). ECO_CASE_PORTS lists each such
# port with its value; the case analysis is lifted for one more repair of
# the nets, on the routed parasitics, and set again.
if {[info exists ::env(ECO_CASE_PORTS)]} {
  foreach {port value} $::env(ECO_CASE_PORTS) {
    unset_case_analysis [get_ports $port]
  }
  puts "Slew with the case analysis lifted:"
  report_check_types -max_slew -violators
  repair_design_helper
  foreach {port value} $::env(ECO_CASE_PORTS) {
    set_case_analysis $value [get_ports $port]
  }
}
detailed_placement
check_placement -verbose

# Every net on a new or moved cell is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Hold repair touched [dict size $touched] nets"
dict for {name net} $detoured {
  if {![dict exists $touched $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
global_connect

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
if {![design_is_routed]} {
  error "hold_eco: unrouted nets after the repair"
}

dict for {name net} $detoured {
  puts [format "Clock net %s routed again: %.1f um" $name [expr {double([[$net getWire] getLength]) / $dbu}]]
}

# TIMING AFTER THE REPAIR
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_stage_timing 5_2_route_eco
write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
