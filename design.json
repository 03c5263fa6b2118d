{
  "top": "muslin_dru",
  "files": [
    "rtl/dru_sram_1p.sv",
    "rtl/dru_sram_2p.sv",
    "rtl/dru_clock_gate.sv",
    "rtl/dru_reset_sync.sv",
    "rtl/dru_stream_in.sv",
    "rtl/dru_disparity.sv",
    "rtl/dru_forward_shift.sv",
    "rtl/dru_line_drain.sv",
    "rtl/dru_row_buffer.sv",
    "rtl/dru_window_ctrl.sv",
    "rtl/dru_mesh_interp.sv",
    "rtl/dru_sampler.sv",
    "rtl/dru_stream_out.sv",
    "rtl/dru_axil_regs.sv",
    "rtl/muslin_dru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "axi_clk",
      "period_ns": 15.036,
      "target_ns": 15.036
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "muslin_dru_tb",
    "files": [
      "model/dru_model_pkg.sv",
      "tb/dru_tb_pkg.sv",
      "tb/muslin_dru_tb.sv"
    ],
    "inc": [],
    "defines": {
      "BENCH_PERIOD_NS": "7.518"
    },
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=collisions",
      "+test=malformed",
      "+test=tables",
      "+test=core_reset",
      "+test=settings",
      "+test=gaps",
      "+test=stalls",
      "+test=random_start +seed=10 +verilator+rand+reset+2 +verilator+seed+10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dru_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/muslin_dru/settings.tcl",
    "sdc": [
      "constraints/muslin_dru_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpix_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
