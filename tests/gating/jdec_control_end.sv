module jdec_control_end (
  input  logic        core_clk,
  input  logic        ctrl_tick,
  input  logic        core_rst_n,
  input  logic        ctrl_rst_n,
  input  logic        ctrl_port_block,
  input  logic        ctrl_sees_core_rst,
  input  logic        port_block,
  input  logic        core_sees_ctrl_rst,
  input  logic        scan_en,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  input  logic        scan_busy,
  input  logic        scan_done,
  input  logic        scan_error,
  input  logic        scan_ready,

  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  // The control clock is the core clock gated by a free input, so its edges fall on core edges in any
  // pattern, every second one among them. With a single clock the proof from reset completes.
  logic        ctrl_clk;

  jdec_clock_gate u_ctrl_clock (
    .clk         (core_clk),
    .enable      (ctrl_tick),
    .test_enable (1'b0),
    .gated_clk   (ctrl_clk)
  );

  logic        request_possible;
  logic        request_valid;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_wdata;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_rdata;

  jdec_axil_regs u_axil_regs (
    .ctrl_clk           (ctrl_clk),
    .ctrl_rst_n         (ctrl_rst_n),
    .ctrl_port_block    (ctrl_port_block),
    .ctrl_sees_core_rst (ctrl_sees_core_rst),
    .scan_en            (scan_en),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .irq                (irq),
    .scan_busy          (scan_busy),
    .scan_done          (scan_done),
    .scan_error         (scan_error),
    .scan_ready         (scan_ready),
    .request_possible   (request_possible),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .response_valid     (response_valid),
    .response_error     (response_error),
    .response_rdata     (response_rdata)
  );

  jdec_ctrl_bridge u_bridge (
    .ctrl_clk           (ctrl_clk),
    .ctrl_rst_n         (ctrl_rst_n),
    .ctrl_port_block    (ctrl_port_block),
    .ctrl_sees_core_rst (ctrl_sees_core_rst),
    .scan_en            (scan_en),
    .request_possible   (request_possible),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .response_valid     (response_valid),
    .response_error     (response_error),
    .response_rdata     (response_rdata),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .port_block         (port_block),
    .core_sees_ctrl_rst (core_sees_ctrl_rst),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .access_error       (access_error)
  );

endmodule
