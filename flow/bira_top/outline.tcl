source $::env(DESIGN_FLOW_DIR)/common/outline_util.tcl

# DIE FROM THE ENGINE GRID
# Two engines high, with one channel between them and the edge space above
# and below. The width follows from the 1.3:1 outline.
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set engine [$db findMaster bira_engine]
set engine_height [expr {[$engine getHeight] / double($dbu)}]
set die_height [expr {2 * $engine_height + $::env(ENGINE_CHANNEL_H) + 2 * $::env(ENGINE_EDGE)}]
set die_width [expr {$::env(DIE_ASPECT_RATIO) * $die_height}]

set margin $::env(CORE_MARGIN)
set core_width [snap_up [expr {$die_width - 2 * [snap_up $margin 0.48]}] 0.48]
set core_height [snap_up [expr {$die_height - 2 * [snap_up $margin 3.78]}] 3.78]
set_outline $core_width $core_height $margin
