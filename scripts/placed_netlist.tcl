# Run from the project's root: LEVEL=bira_engine NETLIST=x.v openroad -exit -no_splash scripts/placed_netlist.tcl
set level $::env(LEVEL)
set results build/flow/$level/results/ihp-sg13g2/$level/base
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# LIBRARIES
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_lef $sram/$memory.lef
}
if {$level eq "bira_top"} {
  read_lef build/flow/bira_engine/results/ihp-sg13g2/bira_engine/base/bira_engine.lef
}

# PLACED LAYOUT
# The router's database is of a newer schema than this tool reads, so the
# netlist comes from the DEF that the timing repair writes as its last step.
read_def $results/3_place.def
write_verilog $::env(NETLIST)
