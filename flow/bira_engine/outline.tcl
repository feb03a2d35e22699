source $::env(DESIGN_FLOW_DIR)/common/outline_util.tcl

# FROZEN OUTLINE
# The core was sized at the RTL freeze from the synthesized area at the start
# utilization of CORE_UTILIZATION, with CORE_ASPECT_RATIO, and is held from
# then on, so that a change of the RTL cannot move the die. The die is
# 1319.04 x 1455.30 um, the outline that the sign-off limits hold.
set core_width 1306.56
set core_height 1440.18

# The start utilization of this netlist in the frozen core, for the log; the
# floorplan check holds it to CORE_UTILIZATION.
lassign [design_areas] cell_area macro_area
puts [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, start utilization %.1f %%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set_outline $core_width $core_height $::env(CORE_MARGIN)
