rtl/common/jdec_sram_2p_512x32.sv
rtl/common/jdec_sram_1p_512x32.sv
rtl/common/jdec_sram_2p_512x16.sv
rtl/common/jdec_clock_gate.sv
rtl/lane/jdec_huff_predecode.sv
rtl/lane/jdec_lane_intake.sv
rtl/lane/jdec_bit_window.sv
rtl/lane/jdec_huff_decoder.sv
rtl/lane/jdec_qm_state_table.sv
rtl/lane/jdec_qm_decoder.sv
rtl/lane/jdec_lane_cfg.sv
rtl/lane/jdec_coef_writer.sv
rtl/lane/jdec_lane_drain.sv
rtl/lane/jdec_lane.sv
