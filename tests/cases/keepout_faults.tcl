# Bad layouts for the keep-out checks of scripts/check_floorplan.tcl.
# FAULT=band_wire adds a wire of a fuse data net on the first Metal2 track
# inside the keep-out's west face. FAULT=seam_obstruction moves every
# obstruction back to 1 um inside both faces, as release 2.2 had it.
source scripts/read_libraries.tcl
read_libraries route
read_def $::env(IN_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set left [expr {round(floor(([$die xMax] - 0.25 * [$die dx]) / ($dbu * 0.48) + 1e-6) * 0.48 * $dbu)}]
set bottom [expr {round(floor(([$die yMax] - 0.30 * [$die dy]) / ($dbu * 0.42) + 1e-6) * 0.42 * $dbu)}]

switch $::env(FAULT) {
  band_wire {
    set net [[$block findBTerm {fuse_data[0]}] getNet]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      set wire [odb::dbWire_create $net]
    }
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    $encoder newPath [$tech findLayer Metal2] ROUTED
    set x [expr {$left + round(0.48 * $dbu)}]
    $encoder addPoint $x [expr {$bottom + 100 * $dbu}]
    $encoder addPoint $x [expr {$bottom + 600 * $dbu}]
    $encoder end
  }
  seam_obstruction {
    foreach obstruction [$block getObstructions] {
      odb::dbObstruction_destroy $obstruction
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$left + $dbu}] [expr {$bottom + $dbu}] \
        [$die xMax] [$die yMax]
    }
  }
}
write_def $::env(OUT_DEF)
