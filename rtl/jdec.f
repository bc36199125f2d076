rtl/common/jdec_sram_1p_512x64.sv
rtl/common/jdec_clock_gate.sv
rtl/common/jdec_reset_sync.sv
rtl/top/jdec_reset_ctrl.sv
rtl/top/jdec_axil_regs.sv
rtl/top/jdec_ctrl_bridge.sv
rtl/top/jdec_core_regs.sv
rtl/top/jdec_marker_scanner.sv
rtl/top/jdec_dispatcher.sv
rtl/top/jdec_lane_port.sv
rtl/top/jdec_drain_gather.sv
rtl/top/jdec_word_queue.sv
rtl/top/jdec_beat_buffer.sv
rtl/top/jdec_reassembly.sv
rtl/top/jdec.sv
