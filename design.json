{
  "top": "rift_tcon",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/sram_1p.sv",
    "rtl/sram_2p.sv",
    "rtl/sram_1p_wide.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/clk_rst.sv",
    "rtl/hl_rx.sv",
    "rtl/hl_fifo.sv",
    "rtl/stream_buf.sv",
    "rtl/reg_ring.sv",
    "rtl/unpacker.sv",
    "rtl/blk_setup.sv",
    "rtl/color_hist.sv",
    "rtl/col_decode.sv",
    "rtl/pred_window.sv",
    "rtl/conflict.sv",
    "rtl/recon.sv",
    "rtl/above_buf.sv",
    "rtl/line_slots.sv",
    "rtl/timing_gen.sv",
    "rtl/tcon_core.sv",
    "rtl/rift_tcon.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hl_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "pix_clk",
      "period_ns": 12.987,
      "target_ns": 12.987
    },
    {
      "port": "rr_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rift_tcon_tb",
    "files": [
      "tb/rift_tcon_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=errors",
      "+test=rate_mix",
      "+test=credits",
      "+test=ring",
      "+test=reset_link",
      "+test=reset_dec",
      "+test=reset_pix",
      "+test=reset_chip",
      "+test=reset_random +seed=1",
      "+test=test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tcon_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_mpixel_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
