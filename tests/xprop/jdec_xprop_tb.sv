`timescale 1ns / 1ps

// module under test, a derivative's by its define
`ifndef JDEC_TOP
`define JDEC_TOP jdec
`endif

module jdec_xprop_tb;

  localparam realtime PERIOD = 8.695;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam int CORE_RESET_CYCLES = 2;
  localparam int CTRL_RESET_CYCLES = 2;
  localparam int CORE_RELEASE_EDGE = 6;
  localparam int CTRL_RELEASE_EDGE = 4;
  localparam int WATCH_CYCLES = 1200;
  localparam int OUTPUTS = 9;

  logic               core_clk;
  logic               ctrl_clk;
  logic               core_rst_n;
  logic               ctrl_rst_n;
  logic               s_axis_tready;
  logic               m_axis_tvalid;
  logic               m_axis_tlast;
  logic               s_axil_awready;
  logic               s_axil_wready;
  logic               s_axil_bvalid;
  logic               s_axil_arready;
  logic               s_axil_rvalid;
  logic               irq;
  logic [OUTPUTS-1:0] control;
  string              names[OUTPUTS];
  int unsigned        unknown[OUTPUTS];
  bit                 core_watch;
  bit                 ctrl_watch;
  int unsigned        faults;

  // Data inputs are left unknown while their valid is low, so any control
  // output that depends on unqualified data shows up as X. Ready inputs stay
  // low, so a valid flop without a reset keeps its X instead of being flushed.
  `JDEC_TOP dut (
    .core_clk       (core_clk),
    .ctrl_clk       (ctrl_clk),
    .core_rst_n     (core_rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .s_axis_tdata   ('x),
    .s_axis_tkeep   ('x),
    .s_axis_tlast   (1'bx),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (),
    .m_axis_tuser   (),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .s_axil_awaddr  ('x),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   ('x),
    .s_axil_wstrb   ('x),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  ('x),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       ()
  );

  assign control = {s_axis_tready, m_axis_tvalid, m_axis_tlast,
                    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq};

  // ctrl_clk toggles on every second rising edge of core_clk, so the rising edges are aligned
  initial begin
    names = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast",
              "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid", "irq"};
    core_clk = 1'b0;
    ctrl_clk = 1'b0;
    forever begin
      #(PERIOD / 2) core_clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(PERIOD / 2) core_clk = 1'b0;
    end
  end

  // both pins low from power-up for their minimum length, then each domain's own release sequence
  initial begin
    core_rst_n = 1'b0;
    core_watch = 1'b0;
    repeat (CORE_RESET_CYCLES) begin
      @(posedge core_clk);
    end
    #(DRIVE_DELAY) core_rst_n = 1'b1;
    repeat (CORE_RELEASE_EDGE) begin
      @(posedge core_clk);
    end
    core_watch = 1'b1;
  end

  initial begin
    ctrl_rst_n = 1'b0;
    ctrl_watch = 1'b0;
    repeat (CTRL_RESET_CYCLES) begin
      @(posedge ctrl_clk);
    end
    #(DRIVE_DELAY) ctrl_rst_n = 1'b1;
    repeat (CTRL_RELEASE_EDGE) begin
      @(posedge ctrl_clk);
    end
    ctrl_watch = 1'b1;
  end

  initial begin
    faults = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
    end
    wait (core_watch && ctrl_watch);

    repeat (WATCH_CYCLES) begin
      @(negedge core_clk);
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(control[OUTPUTS-1-i])) begin
          if (unknown[i] == 0) begin
            $error("%s is %b at %.3f ns, after the resets", names[i], control[OUTPUTS-1-i], $realtime);
          end
          unknown[i]++;
        end
      end
    end

    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] != 0) begin
        $display("%s unknown in %0d of %0d cycles", names[i], unknown[i], WATCH_CYCLES);
        faults++;
      end
    end
    if (faults == 0) begin
      $display("XPROP PASS %0d control outputs known for %0d core cycles after both resets", OUTPUTS, WATCH_CYCLES);
    end else begin
      $error("XPROP FAIL %0d control outputs unknown", faults);
    end
    $finish;
  end

endmodule
