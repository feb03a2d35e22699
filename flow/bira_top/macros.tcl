source $::env(DESIGN_FLOW_DIR)/common/macro_util.tcl

lassign [core_box] core_left core_bottom core_right core_top
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set edge $::env(ENGINE_EDGE)
set channel $::env(ENGINE_CHANNEL)
set channel_h $::env(ENGINE_CHANNEL_H)

# ENGINE GRID
# Quadrant 1 southwest and 2 south-centre, quadrant 0 northwest and 3
# north-centre. The northwest engine is mirrored so that both western
# engines face their quadrant pins to the west edge and their top-side pins
# to the horizontal channel.
set engines [instances_of bira_engine]
if {[llength $engines] != 4} {
  error "expected four engines, found [llength $engines]"
}
lassign [master_size [lindex $engines 0]] engine_width engine_height
set west $::env(ENGINE_EDGE_WEST)
set centre [expr {$west + $engine_width + $channel}]
set south $edge
set north [expr {$edge + $engine_height + $channel_h}]
set slots [dict create \
  0 [list $west $north MX] \
  1 [list $west $south R0] \
  2 [list $centre $south R0] \
  3 [list $centre $north R0]]
foreach engine $engines {
  regexp {(\d+)$} [$engine getName] -> quadrant
  place_fixed $engine {*}[dict get $slots $quadrant]
}

# MEMORIES
# Both sit in the strip east of the grid. The solution store is flush with
# the south edge, and the staging memory with the east edge under the
# keep-out, each with its pins turned north towards its logic.
set strip_left [expr {$centre + $engine_width + $channel}]
set keepout_bottom [expr {$die_height * (1.0 - $::env(KEEPOUT_HEIGHT))}]
foreach store [instances_of RM_IHPSG13_1P_512x32*] {
  place_fixed $store [expr {$strip_left + 100}] $core_bottom MX
}
foreach stage [instances_of RM_IHPSG13_1P_256x32*] {
  lassign [master_size $stage] width height
  place_fixed $stage [expr {$core_right - $width}] [expr {$keepout_bottom - 200 - $height}] MX
}


# STREAM STAGES OF QUADRANT 3
# Quadrant 3 enters at the vertical channel's mouth and reaches its engine at
# the channel's north half. Its stages also feed the bank sequencer in the
# strip, which pulled them into the horizontal channel (40 nets there at the
# first route). An inclusive region keeps them beside the engine's stream
# pins. Other cells may still stand there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block ingress3]
$region setRegionType INCLUSIVE
set channel_left [expr {$west + $engine_width}]
odb::dbBox_create $region [expr {round($channel_left * $dbu)}] [expr {round($north * $dbu)}] \
  [expr {round($centre * $dbu)}] [expr {round(($north + 0.3 * $engine_height) * $dbu)}]
set group [odb::dbGroup_create $region ingress3]
foreach inst [$block getInsts] {
  if {[string match "u_ingress3.*" [$inst getName]]} {
    $group addInst $inst
  }
}
if {[llength [$group getInsts]] == 0} {
  error "no cell of u_ingress3 for its region"
}
puts "Region ingress3: [llength [$group getInsts]] cells"
