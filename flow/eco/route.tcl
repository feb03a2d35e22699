source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DESIGN_FLOW_DIR)/eco/eco_util.tcl
load_design 6_eco_1_patch.odb 6_eco_0_start.sdc

# INCREMENTAL GLOBAL ROUTE
# The router marks a net for rerouting when one of its pins changes inside
# the incremental window. The patch was made in an earlier session, so each
# net that it touched loses its wires and has one pin taken off and put back.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set channel [open $::env(RESULTS_DIR)/6_eco_1_patch.nets]
set names [split [string trim [read $channel]] \n]
close $channel
set rerouted 0
foreach name $names {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  incr rerouted
}
puts "eco: $rerouted nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_eco_2_congestion.rpt
global_connect

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_2_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
if {![design_is_routed]} {
  error "eco: unrouted nets after the patch"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_2_antennas.rpt

write_db $::env(RESULTS_DIR)/6_eco_2_route.odb
