`timescale 1ns / 1ps

// module under test, a derivative's by its define
`ifndef JDEC_TOP
`define JDEC_TOP jdec
`endif

module jdec_scan_tb;

  logic       clock;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  scan_shift #(
    .CHAINS (9)
  ) u_shift (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clock pins carry the scan clock, and test_mode bypasses the reset
  // synchronizers, so the released reset pins hold every chain flop out of reset.
  `JDEC_TOP dut (
    .core_clk       (clock),
    .ctrl_clk       (clock),
    .core_rst_n     (1'b1),
    .ctrl_rst_n     (1'b1),
    .s_axis_tdata   (32'd0),
    .s_axis_tkeep   (4'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tuser   (),
    .m_axis_tlast   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .irq            (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
