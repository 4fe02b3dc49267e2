{
  "top": "xdn",
  "files": [
    "rtl/xdn_grade_pkg.sv",
    "rtl/mem_test_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/bit_sync.sv",
    "rtl/mem_test_sp.sv",
    "rtl/mem_test_tp.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_tp_256x32.sv",
    "rtl/axis_in.sv",
    "rtl/config_regs.sv",
    "rtl/tile_ctrl.sv",
    "rtl/stabilizer.sv",
    "rtl/fwd_predict.sv",
    "rtl/fwd_update.sv",
    "rtl/fwd_column_state.sv",
    "rtl/fwd_level.sv",
    "rtl/dwt_fwd.sv",
    "rtl/coef_mem.sv",
    "rtl/gain_curve.sv",
    "rtl/blend.sv",
    "rtl/divider.sv",
    "rtl/noise_est.sv",
    "rtl/inv_column_state.sv",
    "rtl/inv_fifo.sv",
    "rtl/inv_word_buffer.sv",
    "rtl/inv_fetch.sv",
    "rtl/inv_level.sv",
    "rtl/dwt_inv.sv",
    "rtl/inv_stabilizer.sv",
    "rtl/axis_out.sv",
    "rtl/mem_test.sv",
    "rtl/xdn.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "xdn_tb",
    "files": [
      "tb/xdn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +src=always +sink=always +figure",
      "+case=workload +src=random +sink=random +seed=1",
      "+case=backpressure +sink=long +seed=2",
      "+case=extremes +sink=random +seed=3",
      "+case=framing +src=random +seed=4",
      "+case=framing_cut +sink=random +seed=6",
      "+case=framing_header +src=random +sink=random +seed=7",
      "+case=first_frame",
      "+case=reset +src=random +seed=5",
      "+case=noise",
      "+case=curve_step +sink=random +seed=8",
      "+case=memory_test +mbist=idle,stall,abort +sink=random +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xdn_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "XDN_GRADE_FAST"
  ]
}
