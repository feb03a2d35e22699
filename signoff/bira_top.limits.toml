# Limestone-BIRA assembled block (bira_top): the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # ceiling: twice the top's own estimate of 14,000 cells (engines excluded)

[limits]
ir_drop_pct = 1.5              # static drop per rail: the top grid's share of 3%, since the levels' drops add

[routing]
top_layer = "TopMetal1"        # top signals on Metal1 to TopMetal1
top_supply_layer = "TopMetal2" # TopMetal2 for power

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 17.02              # AXI4-Lite at 58.75 MHz, divided from clk and synchronous to it
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.51               # 117.5 MHz at slow, 1.08 V, 125 C
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.255]

[[timing.port]]
name = ["q*_fail_*"]           # fail streams: the quadrant controllers are far away
modes = ["func"]
input_ns = [0.0, 4.25]

[[timing.port]]
name = ["q*_abort"]
modes = ["func"]
output_ns = [0.0, 4.25]

[[timing.port]]
name = ["s_axi_*"]             # AXI4-Lite: 40% of its period
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["fuse_*"]              # fuse programmer in the notch: 35% of the period
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

[[timing.port]]
name = ["*"]                   # every other port in functional mode
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]                   # every port in scan shift
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_max_abort_cycles"     # FIGURE abort_cycles: port sample edge to q<q>_abort high, worst of the run
max = 11

[[goal]]
figure = "bench_max_analysis_cycles"  # FIGURE analysis_cycles: last record sampled to result in the store, worst of the run over every bank, one that waited for another analysis included
max = 2000

[[goal]]
figure = "bench_fail_records_per_cycle" # FIGURE fail_records_per_cycle of the sustained workload run: one record per cycle per quadrant
min = 4.0

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: 3888.00 x 2993.76 um, two engines high with 40 um channels, 1.3:1
max = 11640000
