# MODE
# Sign-off names the mode (func or shift). Synthesis and layout name none and
# get the functional clocks with scan_en and test_mode left free, so that shift
# paths are timed and repaired at the functional period as well.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode layout
}
if {$mode ni {func shift layout}} {
    error "bira_top.sdc: unknown mode $mode"
}

# CLOCKS
# CLK_PERIOD_NS (environment) times the functional clock at another period,
# for the flat run at the specification's 8.51 ns.
if {$mode eq "shift"} {
    set clk_period 40.0
} elseif {[info exists ::env(CLK_PERIOD_NS)]} {
    set clk_period $::env(CLK_PERIOD_NS)
} else {
    set clk_period 8.0
}
create_clock -name clk -period $clk_period [get_ports clk]

set axi_gate_outputs {}
foreach pin [get_pins -hierarchical */GCLK] {
    if {[string match {*u_clkrst*u_axi_gate*} [get_full_name $pin]]} {
        lappend axi_gate_outputs $pin
    }
}
if {[llength $axi_gate_outputs] != 1} {
    error "bira_top.sdc: expected one clock gate output in u_clkrst.u_axi_gate, found [llength $axi_gate_outputs]"
}

# axi_clk is the clk pulse that the gate passes after each axi_clk_en cycle.
# It is created on the gate output as the high phase of every second clk
# period. In shift the gate is held open by scan_en, clk reaches the AXI
# registers directly, and no axi_clk is created.
if {$mode ne "shift"} {
    create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_gate_outputs
}

set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# CASE ANALYSIS
# Functional mode holds both scan controls low, as the interface requires.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
# Layout holds test_mode low. It only steers the reset bypass, and a path from
# it at the functional period would be repaired for a mode that has none.
if {$mode eq "layout"} {
    set_case_analysis 0 [get_ports test_mode]
}
# Shift mode holds both high, which makes the chains shift, opens every
# clock gate and bypasses the reset synchronizers.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# ENVIRONMENT
# Timing views are written without port drivers, because a driver on clk
# would be counted into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Slew is held to 0.75 ns, well below the library's 2.5 ns. The engines'
# output buffers are sized for the 20 fF of the port budget, and only this
# limit makes layout buffer their channel wires next to the pins and keep the
# repeater chains across the channels within the input budget.
set_max_transition 0.75 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Flat timing of the assembled block names the reference registers that the
# top alone gives, because there the engines' registers would move the mean.
proc port_reference { clock } {
    if {[info exists ::top_port_reference] && [dict exists $::top_port_reference $clock]} {
        return [list -clock $clock -reference_pin [get_pins [dict get $::top_port_reference $clock]]]
    }
    return [at_mean_arrival $clock]
}
set clk_outside [port_reference clk]

# In shift every port is timed against clk at 40% of the shift period.
if {$mode eq "shift"} {
    set stream_delay [expr {0.40 * $clk_period}]
    set fuse_delay $stream_delay
    set control_delay $stream_delay
    set axi_outside $clk_outside
    set axi_delay $stream_delay
} else {
    set stream_delay 4.25
    set fuse_delay [expr {0.35 * $clk_period}]
    set control_delay [expr {0.40 * $clk_period}]
    set axi_outside [port_reference axi_clk]
    set axi_delay [expr {0.40 * 2 * $clk_period}]
}

# Fail streams and aborts
set fail_inputs [get_ports {q*_fail_valid q*_fail_data[*]}]
set_input_delay {*}$clk_outside -max $stream_delay $fail_inputs
set_input_delay {*}$clk_outside -min 0.0 $fail_inputs
set_output_delay {*}$clk_outside -max $stream_delay [get_ports q*_abort]
set_output_delay {*}$clk_outside -min 0.0 [get_ports q*_abort]

# Fuse programmer
set_input_delay {*}$clk_outside -max $fuse_delay [get_ports fuse_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports fuse_ready]
set fuse_outputs [get_ports {fuse_valid fuse_data[*] fuse_addr[*]}]
set_output_delay {*}$clk_outside -max $fuse_delay $fuse_outputs
set_output_delay {*}$clk_outside -min 0.0 $fuse_outputs

# Clock phase, reset and scan
set control_inputs [get_ports {axi_clk_en rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$clk_outside -max $control_delay $control_inputs
set_input_delay {*}$clk_outside -min 0.0 $control_inputs
set_output_delay {*}$clk_outside -max $control_delay [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[*]}]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_*} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_*} -filter "direction == output"]
set_input_delay {*}$axi_outside -max $axi_delay $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max $axi_delay $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs
