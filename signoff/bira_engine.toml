include = ["signoff/bira_engine.limits.toml", "signoff/bira_engine.power.toml"]
design = "designs/bira_engine.json"

patience = 4

[files]
synth = "build/synth/bira_engine/netlist.v"
def = "build/flow/bira_engine/results/ihp-sg13g2/bira_engine/route/6_final.def"
gds = "build/flow/bira_engine/results/ihp-sg13g2/bira_engine/route/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# The top's staging memory, for the testbench, which runs the engine in place
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/bira_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bira_engine.sdc"]

# Written engine budget: through ports may be wired straight to top ports.
# Inputs change no earlier than 0.1 ns after the mean clock arrival, which is
# 1.25% of the functional period.
[[timing.port]]
name = ["rst_n", "scan_*", "test_mode"]
input_pct = [1.25, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = ["*"]
input_pct = [1.25, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the engine keeps the scan controls of its abstract; test_mode only selects the reset bypass, which sits in the top, so nothing inside the engine reads it"


# The column counter check (make column-check: every testbench run in the
# simulator with tb/bira_front_check.sv bound into each engine's front end)
# stands in for the engine's mutant item while that item has a tool: row.
# This fault plants a column counter that misses the clear at a bank's first
# record; the check must then fail with its message.
[[fault]]
name = "column_254_misses_clear"
patch = "tests/faults/column_254_misses_clear.patch"
command = "make column-check"
says = "column 254 counter read for a drop decision before any write since reset"

# Release 2.0 speed grade: 125 MHz, within the specification's 8.51 ns
[[goal]]
figure = "period_ns"
max = 8.0

# Release 2.2 power grade: at least 10% below release 2.1's 14.91 mW on the
# same workload at 8.00 ns
[[goal]]
figure = "power_mw"
max = 13.40

# The limits' cell ceiling, which the size check alone reads with room above it
[[goal]]
figure = "synth_cells"
max = 34000
