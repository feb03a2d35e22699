source $::env(DESIGN_FLOW_DIR)/common/outline_util.tcl

# CORE FROM THE SYNTHESIZED AREA
lassign [design_areas] cell_area macro_area
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]

# The two fail logs sit side by side along the north edge.
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set log_width [expr {[[$db findMaster RM_IHPSG13_1P_512x32_c2_bm_bist] getWidth] / double($dbu)}]
set least_width [expr {2 * $log_width + 2 * $::env(MACRO_CHANNEL)}]
if {$core_width < $least_width} {
  set core_width $least_width
}

set core_width [snap_up $core_width 0.48]
set core_height [snap_up [expr {$core_area / $core_width}] 3.78]
puts [format "Cells %.0f um2, macros %.0f um2, core %.0f x %.0f um" \
  $cell_area $macro_area $core_width $core_height]

set_outline $core_width $core_height $::env(CORE_MARGIN)
