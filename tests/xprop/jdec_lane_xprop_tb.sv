`timescale 1ns / 1ps

// module under test, a derivative's by its define
`ifndef JDEC_LANE
`define JDEC_LANE jdec_lane
`endif

module jdec_lane_xprop_tb;

  localparam realtime PERIOD = 8.695;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam int RESET_CYCLES = 2;
  localparam int WATCH_CYCLES = 1024;
  localparam int OUTPUTS = 8;

  logic               core_clk;
  logic               core_rst_n;
  logic               ivl_word_credit;
  logic               ivl_desc_credit;
  logic               drn_valid;
  logic               drn_last;
  logic               sts_busy;
  logic               sts_idle;
  logic               sts_err_code;
  logic               sts_err_short;
  logic [OUTPUTS-1:0] control;
  string              names[OUTPUTS];
  int unsigned        unknown[OUTPUTS];
  int unsigned        faults;

  // Data inputs are left unknown while their valid is low, so any control
  // output that depends on unqualified data shows up as X.
  `JDEC_LANE dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (),
    .ivl_valid       (1'b0),
    .ivl_data        ('x),
    .ivl_bytes       ('x),
    .ivl_first       (1'bx),
    .ivl_last        (1'bx),
    .ivl_skip        (1'bx),
    .ivl_block       ('x),
    .ivl_count       ('x),
    .ivl_word_credit (ivl_word_credit),
    .ivl_desc_credit (ivl_desc_credit),
    .cfg_we          (1'b0),
    .cfg_addr        ('x),
    .cfg_wdata       ('x),
    .drn_valid       (drn_valid),
    .drn_data        (),
    .drn_pos         (),
    .drn_block       (),
    .drn_comp        (),
    .drn_error       (),
    .drn_last        (drn_last),
    .drn_credit      (1'b0),
    .rel_limit       (20'd0),
    .sts_busy        (sts_busy),
    .sts_idle        (sts_idle),
    .sts_err_code    (sts_err_code),
    .sts_err_short   (sts_err_short)
  );

  assign control = {ivl_word_credit, ivl_desc_credit, drn_valid, drn_last, sts_busy, sts_idle, sts_err_code, sts_err_short};

  initial begin
    names = '{"ivl_word_credit", "ivl_desc_credit", "drn_valid", "drn_last", "sts_busy", "sts_idle", "sts_err_code", "sts_err_short"};
    core_clk = 1'b0;
    forever begin
      #(PERIOD / 2) core_clk = ~core_clk;
    end
  end

  // The lane's reset is the top's internal core reset, a flop output that
  // lasts as long as the pin was seen low.
  initial begin
    faults = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
    end
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      @(posedge core_clk);
    end
    #(DRIVE_DELAY) core_rst_n = 1'b1;

    repeat (WATCH_CYCLES) begin
      @(negedge core_clk);
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(control[OUTPUTS-1-i])) begin
          if (unknown[i] == 0) begin
            $error("%s is %b at %.3f ns, after the reset", names[i], control[OUTPUTS-1-i], $realtime);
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
      $display("XPROP PASS %0d control outputs known for %0d cycles after a %0d-cycle reset", OUTPUTS, WATCH_CYCLES, RESET_CYCLES);
    end else begin
      $error("XPROP FAIL %0d control outputs unknown", faults);
    end
    $finish;
  end

endmodule
