# Run from the project's root: PICTURE=runs/x.png openroad -exit -no_splash scripts/eco_picture.tcl
# RESOLUTION is in um per pixel.
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 4.0}]
set results build/flow/bira_top/results/ihp-sg13g2/bira_top/eco
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_lef $sram/$memory.lef
}
read_lef build/flow/bira_engine/results/ihp-sg13g2/bira_engine/route/bira_engine.lef
read_def $results/6_final.def

# ECO CELLS
# The patch's cells and registers are drawn in the first highlight colour
# (green), the buffers of its repair in the second (yellow). Selections need the GUI, which is
# started for the drawing alone.
proc draw_picture { } {
  global results resolution
  gui::fit
  set group 0
  foreach list {6_eco_1_patch.cells 6_eco_3_repair.cells} {
    set channel [open $results/$list]
    foreach name [split [string trim [read $channel]] \n] {
      if {$name ne ""} {
        select -type Inst -name [string map {[ \\[ ] \\]} $name] -highlight $group
      }
    }
    close $channel
    incr group
  }

  # Wires are left out, so that the marked cells stand out.
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  save_image -resolution $resolution $::env(PICTURE)
}
gui::show draw_picture false
