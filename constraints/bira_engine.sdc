# MODE
# Sign-off names the mode (func or shift). Synthesis and layout name none and
# get the functional clock with scan_en and test_mode left free, so that shift
# paths are timed and repaired at the functional period as well.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode layout
}
if {$mode ni {func shift layout}} {
    error "bira_engine.sdc: unknown mode $mode"
}

# CLOCK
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
set_clock_uncertainty -setup 0.255 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# CASE ANALYSIS
# Functional mode holds scan_en low, as at the top.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# Shift mode holds scan_en high, which makes the chains shift and opens every
# clock gate.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# ENVIRONMENT
# Timing views are written without port drivers, because a driver on clk
# would be counted into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# Registered ports get half of the period outside the engine. The reset, the
# scan controls and the chain ends can reach a port of the top with no
# register between, so they get 65% outside, which leaves the top's own port
# budget of 40% and a quarter of the period for the wire.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_delay [expr {0.50 * $clk_period}]
set through_delay [expr {0.65 * $clk_period}]

# Inputs change no earlier than 0.05 ns after the mean arrival. In place the
# top's tree skews the engine's registers against that mean, and flat timing
# showed the engine short of hold by 2 ps with a minimum of 0. Hold is now
# repaired again on the routed engine with 0.1 ns in hand, and with 0.1 ns
# here the top was left 0.7 ps short at u_eng1/fail_data[14], so the
# minimum is split between the two.
set input_hold_delay 0.05

# Layout repairs the hold of the data inputs against a minimum 0.2 ns below
# the budget's. In place, the top's tree and its on-chip variation took up to
# 0.25 ns of hold from the engine's side of scan_in[1] in the first 8.00 ns
# layout, more than the margin that the hold repair keeps.
if {$mode eq "layout"} {
    set data_hold_delay [expr {$input_hold_delay - 0.2}]
} else {
    set data_hold_delay $input_hold_delay
}

# Quadrant side
set stream_inputs [get_ports {fail_valid fail_data[*]}]
set_input_delay {*}$outside -max $port_delay $stream_inputs
set_input_delay {*}$outside -min $data_hold_delay $stream_inputs
set_output_delay {*}$outside -max $port_delay [get_ports abort]
set_output_delay {*}$outside -min 0.0 [get_ports abort]

# Configuration and results
set top_inputs [get_ports {cfg_* res_ready}]
set top_outputs [get_ports {res_valid res_data[*] stat_*}]
set_input_delay {*}$outside -max $port_delay $top_inputs
set_input_delay {*}$outside -min $data_hold_delay $top_inputs
set_output_delay {*}$outside -max $port_delay $top_outputs
set_output_delay {*}$outside -min 0.0 $top_outputs

# Reset and scan
set through_inputs [get_ports {rst_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $through_delay $through_inputs
set_input_delay {*}$outside -min $input_hold_delay [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$outside -min $data_hold_delay [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $through_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
