lassign $argv level out_dir
if {$level ni {bira_engine bira_top}} {
    error "synth.tcl: LEVEL must be bira_engine or bira_top, not '$level'"
}
file mkdir $out_dir
set_thread_count 4

set matrix_n ""
if {[info exists ::env(MATRIX_N)]} {
    set matrix_n $::env(MATRIX_N)
}
set engine_lib ""
if {[info exists ::env(ENGINE_LIB)]} {
    set engine_lib $::env(ENGINE_LIB)
}
set rtl_root rtl

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform /opt/orfs/flow/platforms/ihp-sg13g2
if {[info exists ::env(FLOW_HOME)]} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
set memories {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_2P_256x16_c2_bm_bist
}

# The standard cells come first because the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib
}
if {$engine_lib ne ""} {
    read_liberty $engine_lib
}

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach memory $memories {
    read_lef -library $kit/sg13g2_sram/lef/$memory.lef
}

# Scan replacement swaps plain flops later, so no scan flop is mapped here.
# Inferred clock gates would get their test enable tied low, and full scan
# needs every gate on scan_en, so only the gates of bira_clock_gate are used.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

# Paths get 5% more derate here than in layout, which loses some of its
# slack between placement and routing.
set_layout_estimate -figures {derate 0.05}

# REGISTERS
# Registers stay as written, so the sign-off RTL check and the equivalence
# check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
# The top reads the engine as a black box, or as the cell of its Liberty
# view once layout has written one.
set sources [glob $rtl_root/common/*.sv]
if {$level eq "bira_engine"} {
    lappend sources {*}[glob $rtl_root/engine/*.sv]
    if {$matrix_n ne ""} {
        read_rtl -top bira_engine -parameter MATRIX_N=$matrix_n $sources
    } else {
        read_rtl -top bira_engine $sources
    }
} elseif {$engine_lib eq ""} {
    lappend sources {*}[glob $rtl_root/engine/*.sv $rtl_root/top/*.sv]
    read_rtl -top bira_top -blackbox bira_engine $sources
} else {
    lappend sources {*}[glob $rtl_root/top/*.sv]
    read_rtl -top bira_top $sources
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# SYNTHESIS
synthesize -stages $out_dir/stages
write_netlist $out_dir/netlist.v

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt

# CELL COUNTS
set counts [dict create logic 0 registers 0 gates 0 buffers 0 ties 0 macros 0 partitions 0]
foreach cell [get_cells *] {
    set type [get_property $cell ref_name]
    if {$type eq "bira_engine"} {
        dict incr counts partitions
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_tie* $type]} {
        dict incr counts ties
    } elseif {[get_property $cell is_macro] || [string match RM_IHPSG13_* $type]} {
        dict incr counts macros
    } elseif {[string match sg13g2_slgcp_* $type]} {
        dict incr counts gates
    } elseif {[string match sg13g2_*df* $type]} {
        dict incr counts registers
    } else {
        dict incr counts logic
    }
}
set counted [expr {[dict get $counts logic] + [dict get $counts registers] + [dict get $counts gates]}]
set summary [open $out_dir/counts.txt w]
puts $summary "level $level"
puts $summary "matrix_n [expr {$matrix_n eq "" ? "default" : $matrix_n}]"
dict for {kind number} $counts {
    puts $summary "$kind $number"
}
puts $summary "cells_without_buffers_and_ties $counted"
puts $summary "worst_slack_ideal_clock_ns [worst_slack -max]"
close $summary
