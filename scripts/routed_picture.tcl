# Run from the project's root: LEVEL=bira_top PICTURE=runs/x.png openroad -exit -no_splash scripts/routed_picture.tcl
# RESOLUTION is in um per pixel. AREA, as "x1 y1 x2 y2" in um, shows a part.
# RESULTS names another routed layout folder.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "bira_engine"}]
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 2.0}]
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/flow/$level/results/ihp-sg13g2/$level/route"}]
set area [expr {[info exists ::env(AREA)] ? [list -area $::env(AREA)] : {}}]
source scripts/read_libraries.tcl
read_libraries [expr {$level eq "bira_top" ? "route" : ""}]
read_def $results/6_final.def

# The grid on the top metals would cover the signal wires.
save_image -resolution $resolution {*}$area \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopVia1 false} \
  -display_option {Layers/TopMetal2 false} \
  -display_option {Layers/TopVia2 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
