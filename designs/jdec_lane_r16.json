{
  "top": "jdec_lane",
  "files": [
    "build/r16/src/rtl/common/jdec_sram_2p_512x32.sv",
    "build/r16/src/rtl/common/jdec_sram_1p_512x32.sv",
    "build/r16/src/rtl/common/jdec_sram_2p_512x16.sv",
    "build/r16/src/rtl/common/jdec_clock_gate.sv",
    "build/r16/src/rtl/lane/jdec_huff_predecode.sv",
    "build/r16/src/rtl/lane/jdec_lane_intake.sv",
    "build/r16/src/rtl/lane/jdec_bit_window.sv",
    "build/r16/src/rtl/lane/jdec_huff_decoder.sv",
    "build/r16/src/rtl/lane/jdec_qm_state_table.sv",
    "build/r16/src/rtl/lane/jdec_qm_decoder.sv",
    "build/r16/src/rtl/lane/jdec_lane_cfg.sv",
    "build/r16/src/rtl/lane/jdec_coef_writer.sv",
    "build/r16/src/rtl/lane/jdec_lane_drain.sv",
    "build/r16/src/rtl/lane/jdec_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "jdec_tb",
    "files": [
      "build/r16/src/rtl/common/jdec_sram_1p_512x64.sv",
      "build/r16/src/rtl/common/jdec_reset_sync.sv",
      "build/r16/src/rtl/top/jdec_reset_ctrl.sv",
      "build/r16/src/rtl/top/jdec_axil_regs.sv",
      "build/r16/src/rtl/top/jdec_ctrl_bridge.sv",
      "build/r16/src/rtl/top/jdec_core_regs.sv",
      "build/r16/src/rtl/top/jdec_marker_scanner.sv",
      "build/r16/src/rtl/top/jdec_dispatcher.sv",
      "build/r16/src/rtl/top/jdec_lane_port.sv",
      "build/r16/src/rtl/top/jdec_drain_gather.sv",
      "build/r16/src/rtl/top/jdec_word_queue.sv",
      "build/r16/src/rtl/top/jdec_beat_buffer.sv",
      "build/r16/src/rtl/top/jdec_reassembly.sv",
      "build/r16/src/rtl/top/jdec.sv",
      "build/r16/src/tb/jdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=three_comp",
      "+test=arith",
      "+test=intervals",
      "+test=errors",
      "+test=slots_full",
      "+test=reload",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=error_report",
      "+test=r16_function"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jdec_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/jdec_lane_r13.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
