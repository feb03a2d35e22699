source $::env(DESIGN_FLOW_DIR)/common/pin_util.tcl
source $::env(DESIGN_FLOW_DIR)/common/macro_util.tcl

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
source $::env(DESIGN_FLOW_DIR)/bira_top/keepout.tcl
lassign [keepout_corner] keepout_left keepout_bottom
set keepout_left [expr {$keepout_left / double($dbu)}]
set keepout_bottom [expr {$keepout_bottom / double($dbu)}]

lassign [master_size [lindex [instances_of bira_engine] 0]] engine_width engine_height
set edge $::env(ENGINE_EDGE)
set channel $::env(ENGINE_CHANNEL)
set west $::env(ENGINE_EDGE_WEST)
set channel_left [expr {$west + $engine_width}]
set grid_right [expr {$west + 2 * $engine_width + $channel}]
set reach [expr {0.25 * $engine_height}]

# QUADRANTS
# Quadrants 0 and 1 enter on the west edge beside their engines' stream
# pins, at the outer end of each engine. Quadrants 2 and 3 enter on the
# south edge at the mouth of the vertical channel.
set_io_pin_constraint -pin_names [port_names {q0_*}] \
  -region left:[span [expr {$die_height - $edge - $reach}] [expr {$die_height - $edge}]]
set_io_pin_constraint -pin_names [port_names {q1_*}] \
  -region left:[span $edge [expr {$edge + $reach}]]
set_io_pin_constraint -pin_names [port_names {q2_* q3_*}] \
  -region bottom:[span [expr {$channel_left - 80}] [expr {$channel_left + $channel + 80}]]

# AXI
# North edge, in the corridor between the engine grid and the keep-out.
set_io_pin_constraint -pin_names [port_names {s_axi_* axi_clk_en}] \
  -region top:[span [expr {$grid_right + 10}] [expr {$keepout_left - 10}]]

# SCAN
# East edge below the keep-out.
set_io_pin_constraint -pin_names [port_names {scan_* test_mode}] \
  -region right:[span 100 [expr {$keepout_bottom - 100}]]

# CLOCK AND RESET
set_io_pin_constraint -pin_names [port_names {clk rst_n}] \
  -region bottom:[span [expr {$grid_right + 300}] [expr {$grid_right + 400}]]

# FUSE PROGRAMMER
# The programmer sits in the keep-out, so its pins stand on the keep-out's
# faces inside the die. Each pin's centre line is a track of its layer.
foreach pin [fuse_pins] {
  lassign $pin name layer face x y
  set size [expr {$face eq "west" ? {0.8 0.2} : {0.2 0.8}}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}
