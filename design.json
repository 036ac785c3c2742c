{
  "top": "hakeon_iqc",
  "files": [
    "rtl/iqc_align_pkg.sv",
    "rtl/iqc_solve_pkg.sv",
    "rtl/iqc_sync.sv",
    "rtl/iqc_reset_sync.sv",
    "rtl/iqc_clock_gate.sv",
    "rtl/iqc_sram_cap.sv",
    "rtl/iqc_sram_stat.sv",
    "rtl/iqc_sram_coef.sv",
    "rtl/iqc_mbist_collar.sv",
    "rtl/iqc_mbist_stage.sv",
    "rtl/iqc_mbist.sv",
    "rtl/iqc_precorrector.sv",
    "rtl/iqc_capture_writer.sv",
    "rtl/iqc_capture_reader.sv",
    "rtl/iqc_coarse_search.sv",
    "rtl/iqc_tx_stats.sv",
    "rtl/iqc_aligner.sv",
    "rtl/iqc_correlator.sv",
    "rtl/iqc_stat_store.sv",
    "rtl/iqc_solver.sv",
    "rtl/iqc_coef_manager.sv",
    "rtl/iqc_command.sv",
    "rtl/hakeon_iqc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "clk_conv",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_conv_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hakeon_iqc_tb",
    "files": [
      "tb/hakeon_iqc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=reset_core,status_busy",
      "+test=reset_conv,reset_conv_load,reset_conv_settle",
      "+test=reset_both +seed=3",
      "+test=bist,bist_pin_reset",
      "+test=bist_fault +mbist_fault=tx0l,tx0h,tx1l,tx1h,lb0l,lb0h,lb1l,lb1h,stat0,stat1,stat2,stat3,coef0,coef1",
      "+test=delay,delay_edge",
      "+test=phase,state_blip",
      "+test=signal,blocks_count",
      "+test=errors,errors_race",
      "+test=arbitration",
      "+test=mbist_mode,vectors +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/iqc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/hakeon_iqc_flow.sdc"
    ]
  },
  "goal": {
    "figure": "correlate_solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
