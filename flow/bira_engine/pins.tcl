source $::env(DESIGN_FLOW_DIR)/common/pin_util.tcl
source $::env(DESIGN_FLOW_DIR)/common/macro_util.tcl

lassign [core_box] core_left core_bottom core_right core_top

# QUADRANT SIDE
# West face, just above the row-counter memory, where the front end starts.
lassign [master_size [lindex [instances_of RM_IHPSG13_2P_256x16*] 0]] rowcnt_width rowcnt_height
set quadrant_low [expr {$core_bottom + $rowcnt_height + 10}]
set quadrant [port_names {fail_valid fail_data* abort}]
set_io_pin_constraint -pin_names $quadrant -region left:[span $quadrant_low [expr {$quadrant_low + 120}]]

# TOP SIDE
# East face, north end, beside the free corner east of the fail logs.
set top_side [other_ports $quadrant]
set_io_pin_constraint -pin_names $top_side -region right:[span [expr {$core_top - 160}] $core_top]
