# Run from the project's root: PICTURE=runs/x.png openroad -exit -no_splash scripts/eco_picture.tcl
# RESOLUTION is in um per pixel.
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 4.0}]
set results build/flow/bira_top/results/ihp-sg13g2/bira_top/eco
source scripts/read_libraries.tcl
read_libraries route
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
