# Run from the project's root: LEVEL=bira_top PICTURE=runs/x.png openroad -exit -no_splash scripts/routed_picture.tcl
# RESOLUTION is in um per pixel.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "bira_engine"}]
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 2.0}]
set results build/flow/$level/results/ihp-sg13g2/$level/route
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_lef $sram/$memory.lef
}
if {$level eq "bira_top"} {
  read_lef build/flow/bira_engine/results/ihp-sg13g2/bira_engine/route/bira_engine.lef
}
read_def $results/6_final.def

# The grid on the top metals would cover the signal wires.
save_image -resolution $resolution \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopVia1 false} \
  -display_option {Layers/TopMetal2 false} \
  -display_option {Layers/TopVia2 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
