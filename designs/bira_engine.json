{
  "top": "bira_engine",
  "files": [
    "rtl/common/bira_clock_gate.sv",
    "rtl/common/bira_sram_1p256x32.sv",
    "rtl/common/bira_sram_1p512x32.sv",
    "rtl/common/bira_sram_2p256x16.sv",
    "rtl/common/bira_sync.sv",
    "rtl/engine/bira_compact.sv",
    "rtl/engine/bira_cover.sv",
    "rtl/engine/bira_ctrl.sv",
    "rtl/engine/bira_dedup.sv",
    "rtl/engine/bira_engine.sv",
    "rtl/engine/bira_front.sv",
    "rtl/engine/bira_log.sv",
    "rtl/engine/bira_match.sv",
    "rtl/engine/bira_reduce.sv",
    "rtl/engine/bira_result.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "bira_tb",
    "files": [
      "rtl/top/bira_axi.sv",
      "rtl/top/bira_axi_bridge.sv",
      "rtl/top/bira_clkrst.sv",
      "rtl/top/bira_coll.sv",
      "rtl/top/bira_fmt.sv",
      "rtl/top/bira_ingress.sv",
      "rtl/top/bira_seq.sv",
      "rtl/top/bira_top.sv",
      "tb/bira_tb_pkg.sv",
      "tb/bira_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_eng0",
    "plusargs": [
      "+test=registers +phase=0",
      "+test=directed +phase=1",
      "+test=abort +phase=0",
      "+test=overrun +phase=1",
      "+test=resets +phase=0",
      "+test=random +seed=1 +phase=1",
      "+test=random +seed=2 +phase=0",
      "+test=fuse +phase=1",
      "+test=workload +phase=0",
      "+test=tables +seed=3 +phase=1",
      "+test=tables +seed=4 +phase=0",
      "+test=cases"
    ],
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bira_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bira_engine/config.mk",
    "sdc": [
      "constraints/bira_engine.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
