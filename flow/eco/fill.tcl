source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_3_repair.odb 6_eco_0_start.sdc
set_propagated_clock [all_clocks]

# ANTENNAS
# Rerouted nets can break the antenna rules again, so diodes are added and
# the router runs again, at most three rounds.
set round 0
while {[check_antennas -report_file $::env(REPORTS_DIR)/6_eco_4_antennas_$round.rpt] && $round < 3} {
  incr round
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_4_antenna_drc_$round.rpt -or_seed $::env(OR_SEED) -verbose 1
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_eco_4_antennas.rpt]} {
  error "eco: antenna violations remain after $round rounds of repair"
}
if {![design_is_routed]} {
  error "eco: unrouted nets after the antenna repair"
}

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
