{
  "top": "linsang_ceq",
  "files": [
    "rtl/ceq_pkg.sv",
    "rtl/ceq_sync.sv",
    "rtl/ceq_reset_sync.sv",
    "rtl/ceq_clock_gate.sv",
    "rtl/ceq_sram_256x48.sv",
    "rtl/ceq_sram_64x64.sv",
    "rtl/ceq_sram_256x32.sv",
    "rtl/ceq_clk_rst.sv",
    "rtl/ceq_smp_fifo.sv",
    "rtl/ceq_ring_ctrl.sv",
    "rtl/ceq_ring.sv",
    "rtl/ceq_frame_ctrl.sv",
    "rtl/ceq_code_buf.sv",
    "rtl/ceq_weight_bank.sv",
    "rtl/ceq_cmac.sv",
    "rtl/ceq_filter_tile.sv",
    "rtl/ceq_filter_array.sv",
    "rtl/ceq_corr_slice.sv",
    "rtl/ceq_tap_corr.sv",
    "rtl/ceq_nlms_snapshot.sv",
    "rtl/ceq_nlms_cmul.sv",
    "rtl/ceq_nlms_scale.sv",
    "rtl/ceq_nlms_recip.sv",
    "rtl/ceq_nlms_port.sv",
    "rtl/ceq_nlms.sv",
    "rtl/ceq_out_stage.sv",
    "rtl/ceq_regs.sv",
    "rtl/linsang_ceq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.5104,
      "target_ns": 6.5104
    },
    {
      "port": "clk_smp",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "clk_cfg",
      "period_ns": 26.0417,
      "target_ns": 26.0417
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "linsang_ceq_tb",
    "files": [
      "tb/ceq_tb_protocol.sv",
      "tb/linsang_ceq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=adapt90",
      "+test=pilot_lead",
      "+test=smp_fast +smp_period_ns=16.114",
      "+test=wacc",
      "+test=backpressure",
      "+test=clip_window",
      "+test=regs",
      "+test=clip_count",
      "+test=reset_core",
      "+test=reset_smp_cfg",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ceq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chips_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
