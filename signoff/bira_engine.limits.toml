# Limestone-BIRA engine partition (bira_engine): the specification's limits.
# Placed four times in bira_top. Port budgets are the project's own (written budget per port).
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # ceiling: twice the partition's estimate of 17,000 cells

[limits]
ir_drop_pct = 1.5              # static drop per rail: the partition's share of 3%, since the levels' drops add

[routing]
top_layer = "Metal5"           # partition signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1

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

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: 1319.04 x 1455.30 um, core at 52% start utilization
max = 1920000
