source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DESIGN_FLOW_DIR)/common/stage_timing.tcl
source $::env(DESIGN_FLOW_DIR)/eco/eco_util.tcl
load_design 6_eco_2_route.odb 6_eco_0_start.sdc

set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# PARASITICS OF THE ROUTED NETS
set spef $::env(RESULTS_DIR)/6_eco_3_repair.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_stage_timing 6_eco_2_route

# REPAIR ON THE NEW PATHS
# Start cells are held as they are, so repair can only size the new cells
# and add buffers. Release 1.0 met timing, so what fails here runs through
# the patch.
set block [ord::get_db_block]
set channel [open $::env(RESULTS_DIR)/6_eco_1_patch.cells]
set new_cells [split [string trim [read $channel]] \n]
close $channel
set start {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$inst getName] ni $new_cells} {
    $inst setDoNotTouch 1
    lappend start $inst [$inst getPlacementStatus] [$inst getLocation]
  }
}
set before [llength [$block getInsts]]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning -verbose

# Hold is repaired only where a path through the patch misses the margin.
# The repair also pads every endpoint of the block that meets hold narrowly,
# which would change release paths that the patch does not reach.
set patch_pins {}
foreach name $new_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach net [signal_nets_of $inst] {
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && ([is_register $load] || [[$load getMaster] isBlock])} {
        lappend patch_pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
set worst_hold Inf
foreach pin [lsort -unique $patch_pins] {
  set slack [get_property $pin slack_min]
  if {$slack ne "" && $slack < $worst_hold} {
    set worst_hold $slack
  }
}
puts "eco: worst hold slack at the patch's endpoints $worst_hold ns over [llength [lsort -unique $patch_pins]] pins"
if {$worst_hold < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -skip_pin_swap -skip_gate_cloning -verbose
}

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
  $inst setDoNotTouch 0
}
check_placement -verbose
require_unmoved $start "the repair"

# Nets of added and resized cells are routed again.
set touched [dict create]
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  if {![dict exists $masters $name]} {
    lappend added $name
  }
  foreach net [signal_nets_of $inst] {
    dict set touched [$net getName] $net
  }
}
puts "eco: repair added [llength $added] cells and touched [dict size $touched] nets"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect
if {[dict size $touched] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_3_repair_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
}
if {![design_is_routed]} {
  error "eco: unrouted nets after the repair"
}
set channel [open $::env(RESULTS_DIR)/6_eco_3_repair.cells w]
puts $channel [join $added \n]
close $channel

# TIMING AFTER THE REPAIR
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_stage_timing 6_eco_3_repair

# Worst slack at the registers and macros that the patch reaches
set channel [open $::env(REPORTS_DIR)/6_eco_3_repair_timing.rpt a]
foreach corner {slow fast} check {max min} {
  set worst Inf
  set worst_pin ""
  foreach pin [lsort -unique $patch_pins] {
    set path [find_timing_paths -to $pin -path_delay $check -scenes $corner]
    if {$path ne "" && [get_property $path slack] < $worst} {
      set worst [get_property $path slack]
      set worst_pin [get_full_name $pin]
    }
  }
  puts $channel [format "patch endpoints %s %s slack %.3f at %s" $corner $check $worst $worst_pin]
}
close $channel
write_db $::env(RESULTS_DIR)/6_eco_3_repair.odb
