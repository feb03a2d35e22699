# Libraries of a layout for the drawing and netlist scripts, which run from
# the project's root: the kit's technology and cell LEFs, the three SRAMs and,
# for the top, the engine's abstract from the given folder ("" for none).
proc read_libraries { engine_folder } {
  set platform /opt/orfs/flow/platforms/ihp-sg13g2
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach memory {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
    read_lef $sram/$memory.lef
  }
  if {$engine_folder ne ""} {
    read_lef build/flow/bira_engine/results/ihp-sg13g2/bira_engine/$engine_folder/bira_engine.lef
  }
}
