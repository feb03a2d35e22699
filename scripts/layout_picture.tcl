# Run from the project's root: LEVEL=bira_top PICTURE=runs/x.png [RESOLUTION=um_per_pixel] openroad -exit -no_splash scripts/layout_picture.tcl
set level $::env(LEVEL)
set results build/flow/$level/results/ihp-sg13g2/$level/base
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_lef $sram/$memory.lef
}
if {$level eq "bira_top"} {
  read_lef build/flow/bira_engine/results/ihp-sg13g2/bira_engine/base/bira_engine.lef
}
read_def $results/3_place.def

set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 2.0}]
save_image -resolution $resolution $::env(PICTURE)
