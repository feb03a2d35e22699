include = ["signoff/bira_top.limits.toml", "signoff/bira_top.power.toml"]
design = "design.json"

patience = 3

[files]
synth = "build/synth/bira_top/netlist.v"
def = "build/flow/bira_top/results/ihp-sg13g2/bira_top/route/6_final.def"
gds = "build/flow/bira_top/results/ihp-sg13g2/bira_top/route/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "bira_engine"
lef = "build/flow/bira_engine/results/ihp-sg13g2/bira_engine/route/bira_engine.lef"
gds = "build/flow/bira_engine/results/ihp-sg13g2/bira_engine/route/6_final.gds"
lib = { slow = "build/flow/bira_engine/results/ihp-sg13g2/bira_engine/route/bira_engine_slow.lib", typical = "build/flow/bira_engine/results/ihp-sg13g2/bira_engine/route/bira_engine_typ.lib", fast = "build/flow/bira_engine/results/ihp-sg13g2/bira_engine/route/bira_engine_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/bira_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bira_top.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan segments are stitched in layout behind each engine chain"


[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
         "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[3]", "s_axi_wdata[7]",
         "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "every register is a 32-bit word at an aligned address, and the writable fields (FUSE_CTRL bit 0, QCFG bits 2:0, 6:4, 11:8 and 15:12) leave bits 3, 7 and 31 to 16 unused, so the byte offset, those data bits and the upper strobes are not read (Limestone-BIRA interface, register map)"

# Release 2.0 speed grade: 125 MHz, within the specification's 8.51 ns
[[goal]]
figure = "period_ns"
max = 8.0

# Release 2.2 power grade: at least 10% below release 2.1's 65.30 mW on the
# same workload at 8.00 ns
[[goal]]
figure = "power_mw"
max = 58.75

# The formatter collision check (tb/bira_fmt_check.sv, bound into the
# formatter in make column-check, as the column counter check is into each
# engine) fails on a visit with a third collision, which the interface page,
# section Whole banks, rules out. This fault plants a formatter that reads a
# bank again without waiting for the write window to close; the check must
# then fail with its message.
[[fault]]
name = "formatter_rereads_early"
patch = "tests/faults/fmt_reread_early.patch"
command = "make column-check"
says = "met a collision for the third time in one visit"

# The store read check (tb/bira_store_check.sv, bound into both readers of the
# result store and its arbiter in make column-check) stands in for the
# command's analysis of the mutant that holds the store's read enable high
# during writes (signoff/pending). This fault plants an AXI bridge that takes
# the store's read data one edge early; the check must then fail with its
# message.
[[fault]]
name = "bridge_takes_store_data_early"
patch = "tests/faults/bridge_store_early.patch"
command = "make column-check"
says = "was taken without a read granted two edges before"
