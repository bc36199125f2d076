`timescale 1ns / 1ps

// module under test, a derivative's by its define
`ifndef JDEC_LANE
`define JDEC_LANE jdec_lane
`endif

module jdec_lane_scan_tb;

  logic       clock;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_shift #(
    .CHAINS (8)
  ) u_shift (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // functional inputs idle, reset released for the whole shift
  `JDEC_LANE dut (
    .core_clk        (clock),
    .core_rst_n      (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ivl_valid       (1'b0),
    .ivl_data        (32'd0),
    .ivl_bytes       (3'd0),
    .ivl_first       (1'b0),
    .ivl_last        (1'b0),
    .ivl_skip        (1'b0),
    .ivl_block       (20'd0),
    .ivl_count       (20'd0),
    .ivl_word_credit (),
    .ivl_desc_credit (),
    .cfg_we          (1'b0),
    .cfg_addr        (10'd0),
    .cfg_wdata       (32'd0),
    .drn_valid       (),
    .drn_data        (),
    .drn_pos         (),
    .drn_block       (),
    .drn_comp        (),
    .drn_error       (),
    .drn_last        (),
    .drn_credit      (1'b0),
    .rel_limit       (20'd0),
    .sts_busy        (),
    .sts_idle        (),
    .sts_err_code    (),
    .sts_err_short   ()
  );

endmodule
