# Run from the project's root: LEVEL=bira_top PICTURE=runs/x.png [RESOLUTION=um_per_pixel] openroad -exit -no_splash scripts/layout_picture.tcl
set level $::env(LEVEL)
set results build/flow/$level/results/ihp-sg13g2/$level/base
source scripts/read_libraries.tcl
read_libraries [expr {$level eq "bira_top" ? "base" : ""}]
read_def $results/3_place.def

set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 2.0}]
save_image -resolution $resolution $::env(PICTURE)
