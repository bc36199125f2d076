{
  "top": "jdec_mono",
  "files": [
    "build/r16/mono/src/rtl/common/jdec_sram_2p_512x32.sv",
    "build/r16/mono/src/rtl/common/jdec_sram_1p_256x32.sv",
    "build/r16/mono/src/rtl/common/jdec_sram_2p_512x16.sv",
    "build/r16/mono/src/rtl/common/jdec_clock_gate.sv",
    "build/r16/mono/src/rtl/lane/jdec_huff_predecode.sv",
    "build/r16/mono/src/rtl/lane/jdec_lane_intake.sv",
    "build/r16/mono/src/rtl/lane/jdec_bit_window.sv",
    "build/r16/mono/src/rtl/lane/jdec_huff_decoder.sv",
    "build/r16/mono/src/rtl/lane/jdec_qm_state_table.sv",
    "build/r16/mono/src/rtl/lane/jdec_qm_decoder.sv",
    "build/r16/mono/src/rtl/lane/jdec_lane_cfg.sv",
    "build/r16/mono/src/rtl/lane/jdec_coef_writer.sv",
    "build/r16/mono/src/rtl/lane/jdec_lane_drain.sv",
    "build/r16/mono/src/rtl/lane/jdec_lane_mono.sv",
    "build/r16/mono/src/rtl/common/jdec_sram_1p_512x64.sv",
    "build/r16/mono/src/rtl/common/jdec_reset_sync.sv",
    "build/r16/mono/src/rtl/top/jdec_reset_ctrl.sv",
    "build/r16/mono/src/rtl/top/jdec_axil_regs.sv",
    "build/r16/mono/src/rtl/top/jdec_ctrl_bridge.sv",
    "build/r16/mono/src/rtl/top/jdec_core_regs.sv",
    "build/r16/mono/src/rtl/top/jdec_marker_scanner.sv",
    "build/r16/mono/src/rtl/top/jdec_dispatcher.sv",
    "build/r16/mono/src/rtl/top/jdec_lane_port.sv",
    "build/r16/mono/src/rtl/top/jdec_drain_gather.sv",
    "build/r16/mono/src/rtl/top/jdec_word_queue.sv",
    "build/r16/mono/src/rtl/top/jdec_beat_buffer.sv",
    "build/r16/mono/src/rtl/top/jdec_reassembly.sv",
    "build/r16/mono/src/rtl/top/jdec_mono.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ctrl_clk",
      "period_ns": 16.0,
      "target_ns": 16.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jdec_tb",
    "files": [
      "build/r16/mono/src/tb/jdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=arith",
      "+test=intervals",
      "+test=errors",
      "+test=sparse_dense",
      "+test=slots_full",
      "+test=reset_ctrl",
      "+test=error_report",
      "+test=mono_function",
      "+test=mono_reset_core",
      "+test=mono_reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=huff_short"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jdec_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "jdec_lane_mono"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/jdec_mono.func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
