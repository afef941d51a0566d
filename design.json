{
  "top": "pinedale_csi",
  "files": [
    "rtl/csi_sync.v",
    "rtl/csi_add3.v",
    "rtl/csi_clock_gate.v",
    "rtl/csi_clock_mux.v",
    "rtl/csi_sram_256x128.v",
    "rtl/csi_sram_64x256.v",
    "rtl/csi_clk_rst.v",
    "rtl/csi_regs.v",
    "rtl/csi_cfg_sync_counter.v",
    "rtl/csi_cfg_sync.v",
    "rtl/csi_ingress.v",
    "rtl/csi_descrambler.v",
    "rtl/csi_detector_square.v",
    "rtl/csi_detector.v",
    "rtl/csi_despreader.v",
    "rtl/csi_chstore.v",
    "rtl/csi_rank_gram.v",
    "rtl/csi_jacobi_rot.v",
    "rtl/csi_jacobi_cross.v",
    "rtl/csi_rank_post.v",
    "rtl/csi_rank.v",
    "rtl/csi_trs_held.v",
    "rtl/csi_trs_acc.v",
    "rtl/csi_trs_cordic.v",
    "rtl/csi_trs_mul.v",
    "rtl/csi_trs_presum.v",
    "rtl/csi_trs_acc_pair.v",
    "rtl/csi_trs.v",
    "rtl/csi_report.v",
    "rtl/pinedale_csi.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "test_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pinedale_csi_tb",
    "files": [
      "tb/pinedale_csi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=patterns",
      "+test=detect",
      "+test=backpressure",
      "+test=slots",
      "+test=config",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_chip",
      "+test=random +seed=december-traffic"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csi_model.py",
  "macros": [
    "csi_pll",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "occasion_cycle_budget_use",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
