{
  "top": "katsura_siso",
  "files": [
    "lp/rtl/siso_pkg.sv",
    "rtl/siso_sync.sv",
    "rtl/siso_reset_sync.sv",
    "rtl/siso_clock_gate.sv",
    "rtl/siso_sram_sp_256x64.sv",
    "rtl/siso_correlator.sv",
    "lp/rtl/siso_branch_metric.sv",
    "hs/rtl/siso_acs.sv",
    "lp/rtl/siso_combine.sv",
    "rtl/siso_symbol_buffer.sv",
    "sp/rtl/siso_store_check.sv",
    "sp/rtl/siso_metric_store.sv",
    "sp/rtl/siso_engine_ctrl.sv",
    "sp/rtl/siso_bist_march.sv",
    "hs/rtl/siso_march_check.sv",
    "hs/rtl/siso_engine.sv",
    "rtl/siso_distributor.sv",
    "lp/rtl/siso_config.sv",
    "rtl/siso_output.sv",
    "rtl/siso_bist_ctrl.sv",
    "rtl/siso_tap.sv",
    "lp/rtl/katsura_siso.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "katsura_siso_tb",
    "files": [
      "build/katsura_siso_hs/src/tb/siso_tb_pkg.sv",
      "build/katsura_siso_hs/src/tb/katsura_siso_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=config",
      "+test=resets",
      "+test=bist",
      "+test=small",
      "+test=vectors",
      "+test=review",
      "+test=config +seed=2",
      "+test=small +seed=3",
      "+test=clamp",
      "+test=store"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/siso_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/katsura_siso_hs.mk",
    "sdc": [
      "constraints/hs_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_per_engine_msym_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
