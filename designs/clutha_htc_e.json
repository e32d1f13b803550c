{
  "top": "clutha_htc",
  "files": [
    "build/flow_e/rtl_e/rtl/clutha_pkg.sv",
    "build/flow_e/rtl_e/rtl/clutha_clock_gate.sv",
    "build/flow_e/rtl_e/rtl/clutha_sram_bank.sv",
    "build/flow_e/rtl_e/rtl/clutha_sram_hits.sv",
    "build/flow_e/rtl_e/rtl/clutha_sync.sv",
    "build/flow_e/rtl_e/rtl/clutha_reset_sync.sv",
    "build/flow_e/rtl_e/rtl/clutha_cdc.sv",
    "build/flow_e/rtl_e/rtl/clutha_regs.sv",
    "build/flow_e/rtl_e/rtl/clutha_ingress.sv",
    "build/flow_e/rtl_e/rtl/clutha_vote.sv",
    "build/flow_e/rtl_e/rtl/clutha_bank.sv",
    "build/flow_e/rtl_e/rtl/clutha_peak.sv",
    "build/flow_e/rtl_e/rtl/clutha_refit.sv",
    "build/flow_e/rtl_e/rtl/clutha_out.sv",
    "build/flow_e/rtl_e/rtl/clutha_seq.sv",
    "build/flow_e/rtl_e/rtl/clutha_htc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "pclk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "clutha_htc_tb",
    "files": [
      "model/clutha_model.sv",
      "tb/clutha_tb_pkg.sv",
      "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
      "tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v",
      "build/flow_e/tb_e/tb/clutha_htc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stall",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min",
      "+test=controls",
      "+test=frames",
      "+test=peaks",
      "+test=apb",
      "+test=scan_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/clutha_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/clutha_htc.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
