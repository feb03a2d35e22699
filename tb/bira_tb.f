+define+FUNCTIONAL
+incdir+tb
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
rtl/common/bira_clock_gate.sv
rtl/common/bira_sram_1p256x32.sv
rtl/common/bira_sram_1p512x32.sv
rtl/common/bira_sram_2p256x16.sv
rtl/common/bira_sync.sv
rtl/engine/bira_compact.sv
rtl/engine/bira_cover.sv
rtl/engine/bira_ctrl.sv
rtl/engine/bira_dedup.sv
rtl/engine/bira_engine.sv
rtl/engine/bira_front.sv
rtl/engine/bira_log.sv
rtl/engine/bira_match.sv
rtl/engine/bira_reduce.sv
rtl/engine/bira_result.sv
rtl/top/bira_axi.sv
rtl/top/bira_axi_bridge.sv
rtl/top/bira_clkrst.sv
rtl/top/bira_coll.sv
rtl/top/bira_fmt.sv
rtl/top/bira_ingress.sv
rtl/top/bira_seq.sv
rtl/top/bira_top.sv
tb/bira_tb_pkg.sv
tb/bira_tb.sv
tb/bira_front_check.sv
tb/bira_fmt_check.sv
tb/bira_store_check.sv
tb/bira_latency_check.sv
