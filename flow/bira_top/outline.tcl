source $::env(DESIGN_FLOW_DIR)/common/outline_util.tcl

# FROZEN OUTLINE
# Two engines high, with one channel between them and the edge space above
# and below, and 1.3 times as wide as high. Sized at the RTL freeze and held
# from then on: the die is 3888.00 x 2993.76 um, the outline that the
# sign-off limits hold. The engine grid in macros.tcl fits it only at
# the engine's frozen height, which is checked here.
set core_width 3867.84
set core_height 2971.08

set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set engine_height [expr {[[$db findMaster bira_engine] getHeight] / double($dbu)}]
if {abs($engine_height - 1455.30) > 0.005} {
  error [format "engine %.2f um high, not the frozen engine's 1455.30 um" $engine_height]
}

set_outline $core_width $core_height $::env(CORE_MARGIN)
