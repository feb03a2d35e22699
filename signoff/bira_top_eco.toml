include = ["signoff/bira_top.limits.toml", "signoff/bira_top.power.toml"]
name = "bira_top_eco"
design = "designs/bira_top_eco.json"

patience = 3

[files]
synth = "build/synth/bira_top_eco/netlist.v"
def = "build/flow/bira_top/results/ihp-sg13g2/bira_top/eco/6_final.def"
gds = "build/flow/bira_top/results/ihp-sg13g2/bira_top/eco/6_final.gds"

[frozen]
start = "build/flow/bira_top/results/ihp-sg13g2/bira_top/route/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # release 1.1 registers: the collector's write window and the formatter's
  # incomplete flag, each on a leaf of the clk tree beside flops of its unit
  "u_coll.window$_DFFE_PP0P_", "u_fmt.incomplete$_DFFE_PP0P_",
  # gates of the release cones that the patch replaced, removed once they
  # had no load left (the patch stage reports them as swept)
  "_04148_", "_04583_", "_04584_", "_04597_", "_04598_", "_04599_", "_04834_", "_04835_",
  "_04836_", "_04936_", "_04937_", "_04938_", "_04940_", "_07073_", "_07076_", "_07077_",
  "_07079_", "_07080_", "_07081_", "_07215_", "_07216_", "_07217_", "_07218_", "_07219_",
  "_07220_", "_07222_", "_07224_", "_07226_", "_07228_", "_07229_", "_07230_", "_07238_",
  "_07239_", "_07240_", "_07241_", "_07242_", "_07244_", "_07268_", "_07359_", "_07362_",
  "_07363_", "_07364_", "_07366_", "_07367_", "_07368_", "_07369_", "_07372_", "_07554_",
  "_07555_", "_07593_", "_07594_", "_07595_", "_07596_", "_07597_", "_07598_", "_07599_",
  "_07600_", "_07601_", "_07602_", "_07603_", "_07604_", "_07605_", "_07606_", "_07607_",
  "_07608_", "_07609_", "_07610_", "_07611_", "_07612_", "_07613_", "_07614_", "_07615_",
  "_07616_", "_07617_", "_07618_", "_07619_", "_07620_", "_07621_", "_07622_", "_07623_",
  "_07624_", "load_slew1999", "rebuffer2845", "remap3069", "remap3070", "remap3071",
]
reason = "release 1.1 is a functional ECO of the routed release 1.0 top: only the formatter, the collector and the bridge's FUSE_STATUS read change"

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

# ECO goals. The changed cones hold 794 gates and 2 registers as
# synthesized, so a patch that copied them whole would add 796 cells, which
# bounds the copy with its repair buffers. Each patch cell brings its own
# output net and moves about one existing net at its inputs or beside it, so
# at most 2 x 796 = 1,592 nets are rerouted.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 796

[[goal]]
figure = "nets_rerouted"
max = 1592
