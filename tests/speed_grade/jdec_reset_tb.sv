`timescale 1ns / 1ps

module jdec_reset_tb;

  localparam int STREAM_DEPTH = 4096;
  localparam int AXIL_IDLE_CYCLES = 1;
  localparam bit AXIL_SKEW = 1'b0;

  `include "jdec_bench.svh"

  localparam int EXPECT_DEPTH = 4096;
  localparam longint RUN_LIMIT = 2000000;
  localparam string CASE_FOLDER = "tests/cases/arith_starve/";

  // The swept write's address and data reach the port in the cycle before control edge H, and the control reset
  // pin falls so that edge H + OFFSET is the first to sample it low (edge F).
  localparam int LEAD = 12;
  localparam int OFFSET_FIRST = -5;
  localparam int OFFSET_LAST = 6;
  localparam int RESET_LOW = 6;

  // The block rises at control edge 3 counted from F, so no handshake may complete from edge F + 3 until the
  // pin is seen high again.
  localparam int BLOCK_EDGE = 2;

  // response waits
  localparam int RESPONSE_WAIT = 40;
  localparam int RESPONSE_SLACK = 6;
  localparam int REPLAY_WAIT = 48;

  localparam logic [11:0] REG_SCAN_MODE = 12'h014;
  localparam int KIND_START = 0;
  localparam int KIND_VALUE = 1;
  localparam logic [19:0] VALUE_BASE = 20'h5A000;

  `include "jdec_case.svh"

  string alignment_name = "power-on";

  // edges, pin and handshakes
  int ctrl_edge = 0;
  bit watching = 1'b0;
  bit fall_seen;
  bit rise_seen;
  int fall_edge;
  int rise_edge;
  int address_edge;
  int data_edge;

  // coefficient port
  int output_count;

  // outcomes
  int alignments = 0;
  int critical_hits [2];
  int lost_responses = 0;
  int dropped_writes = 0;
  int late_writes = 0;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (control edge %0d, %s)", reason, ctrl_edge, alignment_name);
    $finish;
  endtask

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
  end

  always @(posedge ctrl_clk) begin
    ctrl_edge = ctrl_edge + 1;
    if (watching) begin
      if (!fall_seen && ctrl_rst_n === 1'b0) begin
        fall_seen = 1'b1;
        fall_edge = ctrl_edge;
      end else if (fall_seen && !rise_seen && ctrl_rst_n === 1'b1) begin
        rise_seen = 1'b1;
        rise_edge = ctrl_edge;
      end
      if (s_axil_awvalid && s_axil_awready) begin
        address_edge = ctrl_edge;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_edge = ctrl_edge;
      end
      if (fall_seen && !rise_seen && ctrl_edge > fall_edge + BLOCK_EDGE
          && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
        fail($sformatf("an AXI4-Lite ready is high at edge F + %0d while the control reset blocks the port",
                       ctrl_edge - fall_edge));
      end
    end
  end

  // stream and coefficient port
  always @(posedge core_clk) begin
    logic [67:0] beat;
    if (s_axis_tvalid && s_axis_tready) begin
      stream_taken = stream_taken + 1;
    end
    if (m_axis_tvalid && m_axis_tready) begin
      beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      if (output_count >= expect_count) begin
        fail("a coefficient beat is taken with none due");
      end
      if (beat != expect_beats[output_count]) begin
        fail($sformatf("beat %0d differs from the model: %h, expected %h", output_count, beat,
                       expect_beats[output_count]));
      end
      output_count = output_count + 1;
    end
    #(DRIVE_DELAY);
    m_axis_tready = core_rst_n;
    if (!s_axis_tvalid || s_axis_tready) begin
      if (core_rst_n && stream_enable && stream_sent < stream_count) begin
        send_stream_beat();
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end
  end

  task automatic wait_status(input int bit_index, input bit level, input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_check(REG_STATUS, status);
      tries = tries + 1;
      if (tries > 2000) begin
        fail({"STATUS never showed ", what});
      end
    end while (status[bit_index] != level);
  endtask

  // The pin falls after control edge fall_edge_planned - 1, or after the core edge that follows it, so edge
  // fall_edge_planned samples it low in both phases. The task starts a drive delay after an edge, and reads the
  // edge count only there, after the count has moved.
  task automatic control_reset(input int fall_edge_planned, input bit late_phase);
    while (ctrl_edge < fall_edge_planned - 1) begin
      @(posedge ctrl_clk);
      #(DRIVE_DELAY);
    end
    if (late_phase) begin
      #(PERIOD);
    end
    ctrl_rst_n = 1'b0;
    repeat (RESET_LOW) @(posedge ctrl_clk);
    #(DRIVE_DELAY);
    ctrl_rst_n = 1'b1;
  endtask

  // The host keeps its address and data on offer through the control reset, as a master that the reset does
  // not reach must, and waits for a response until well after the reset.
  task automatic swept_write(input logic [11:0] address, input logic [31:0] data, input int quiet_edge,
                             output int taken_edge, output bit responded, output logic [1:0] response);
    int waited;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    while (s_axil_awvalid || s_axil_wvalid) begin
      @(posedge ctrl_clk);
      #(DRIVE_DELAY);
      if (address_edge != 0) begin
        s_axil_awvalid = 1'b0;
      end
      if (data_edge != 0) begin
        s_axil_wvalid = 1'b0;
      end
      waited = waited + 1;
      if (waited > RESPONSE_TIMEOUT) begin
        fail($sformatf("the write to 0x%03h was not taken in %0d control cycles", address, RESPONSE_TIMEOUT));
      end
    end
    taken_edge = address_edge > data_edge ? address_edge : data_edge;
    s_axil_bready = 1'b1;
    responded = 1'b0;
    response = OKAY;
    waited = (taken_edge > quiet_edge ? taken_edge : quiet_edge) + RESPONSE_WAIT - ctrl_edge;
    while (!responded && waited > 0) begin
      @(posedge ctrl_clk);
      if (s_axil_bvalid) begin
        responded = 1'b1;
        response = s_axil_bresp;
      end
      waited = waited - 1;
    end
    #(DRIVE_DELAY);
    s_axil_bready = 1'b0;
  endtask

  // configuration kept by the reset
  task automatic check_configuration(input logic [11:0] skip);
    logic [31:0] data;
    for (int i = 0; i < axil_count; i++) begin
      if (axil_words[i][43:32] < 12'h400 && axil_words[i][43:32] != skip) begin
        read_check(axil_words[i][43:32], data);
        if (data != axil_words[i][31:0]) begin
          fail($sformatf("0x%03h reads %08h after the control reset, written %08h", axil_words[i][43:32], data,
                         axil_words[i][31:0]));
        end
      end
    end
  endtask

  task automatic run_stream();
    logic [31:0] data;
    stream_sent = 0;
    stream_taken = 0;
    output_count = 0;
    stream_enable = 1'b1;
    wait_status(1, 1'b1, "DONE");
    stream_enable = 1'b0;
    if (output_count != expect_count || stream_taken != stream_count) begin
      fail($sformatf("DONE with %0d of %0d beats out and %0d of %0d stream beats in", output_count, expect_count,
                     stream_taken, stream_count));
    end
    read_check(REG_BLOCKS_OUT, data);
    if (data != meta[3]) begin
      fail($sformatf("BLOCKS_OUT reads %0d, expected %0d", data, meta[3]));
    end
    write_check(REG_CONTROL, CONTROL_CLEAR_DONE | CONTROL_CLEAR_ERROR);
  endtask

  // one alignment
  task automatic alignment(input int kind, input int offset, input bit late_phase);
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] status;
    logic [1:0] response;
    bit responded;
    int handshake;
    int taken_edge;
    int performed;
    int minimum;
    string taken;
    string outcome;

    alignments = alignments + 1;
    alignment_name = $sformatf("%s, F = H %s %0d, %s phase", kind == KIND_START ? "START" : "MCU_COUNT",
                               offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, late_phase ? "late" : "early");
    write_registers();
    if (kind == KIND_START) begin
      address = REG_CONTROL;
      data = CONTROL_START;
    end else begin
      address = REG_MCU_COUNT;
      data = {12'd0, VALUE_BASE + 20'(alignments)};
      read_check(REG_MCU_COUNT, previous);
    end

    @(posedge ctrl_clk);
    #(DRIVE_DELAY);
    handshake = ctrl_edge + LEAD;
    fall_seen = 1'b0;
    rise_seen = 1'b0;
    address_edge = 0;
    data_edge = 0;
    watching = 1'b1;
    fork
      control_reset(handshake + offset, late_phase);
      begin
        repeat (LEAD - 1) @(posedge ctrl_clk);
        #(DRIVE_DELAY);
        swept_write(address, data, handshake + offset + RESET_LOW + 4, taken_edge, responded, response);
      end
    join
    repeat (2) @(posedge ctrl_clk);
    #(DRIVE_DELAY);
    watching = 1'b0;
    if (!fall_seen || !rise_seen) begin
      fail("the control reset pin was not seen low and high again");
    end
    if (fall_edge != handshake + offset) begin
      fail($sformatf("the pin was first seen low at edge H + %0d, planned H + %0d", fall_edge - handshake, offset));
    end
    repeat (8) @(posedge ctrl_clk);

    // effect after the reset
    if (kind == KIND_START) begin
      read_check(REG_STATUS, status);
      performed = status[0];
    end else begin
      read_check(REG_MCU_COUNT, status);
      if (status == data) begin
        performed = 1;
      end else if (status == previous) begin
        performed = 0;
      end else begin
        fail($sformatf("MCU_COUNT reads %05h, neither the %05h written nor the %05h before", status, data, previous));
      end
    end

    // allowed outcomes
    if (taken_edge >= rise_edge) begin
      taken = "after the reset";
      minimum = 1;
      late_writes = late_writes + 1;
      if (!responded) begin
        fail("a write taken after the control reset got no response");
      end
    end else if (taken_edge <= fall_edge + BLOCK_EDGE - 1) begin
      taken = $sformatf("at F %s %0d", taken_edge < fall_edge ? "-" : "+",
                        taken_edge < fall_edge ? fall_edge - taken_edge : taken_edge - fall_edge);
      minimum = 1;
      if (taken_edge == fall_edge + BLOCK_EDGE - 1) begin
        critical_hits[kind] = critical_hits[kind] + 1;
      end
      if (!responded && taken_edge < fall_edge - RESPONSE_SLACK) begin
        fail($sformatf("a write taken %0d edges before the control reset got no response", fall_edge - taken_edge));
      end
    end else if (taken_edge == fall_edge + BLOCK_EDGE) begin
      taken = $sformatf("at F + %0d, the edge where the block rises", BLOCK_EDGE);
      minimum = 0;
    end else begin
      fail($sformatf("the write was taken at edge F + %0d, while the port is blocked", taken_edge - fall_edge));
    end
    if (responded && response != OKAY) begin
      fail($sformatf("the write taken %s ended with response %0d", taken, response));
    end
    if (!responded) begin
      lost_responses = lost_responses + 1;
    end
    if (performed < minimum) begin
      fail($sformatf("the write taken %s was never performed, and must be performed exactly once", taken));
    end
    if (performed == 0) begin
      dropped_writes = dropped_writes + 1;
    end
    outcome = performed ? "performed" : "not performed";
    $display("alignment %s: taken %s, %s, %s", alignment_name, taken, responded ? "OKAY" : "response lost",
             outcome);

    // no other write and no replay
    check_configuration(kind == KIND_VALUE ? REG_MCU_COUNT : 12'hFFF);
    if (kind == KIND_START) begin
      if (performed) begin
        run_stream();
      end
      repeat (REPLAY_WAIT) @(posedge ctrl_clk);
      read_check(REG_STATUS, status);
      if (status[0] || !status[3]) begin
        fail($sformatf("STATUS reads %02h after the scan, a START was performed again", status));
      end
    end else begin
      write_check(REG_MCU_COUNT, {12'd0, ~data[19:0]});
      repeat (REPLAY_WAIT) @(posedge ctrl_clk);
      read_check(REG_MCU_COUNT, status);
      if (status != {12'd0, ~data[19:0]}) begin
        fail($sformatf("MCU_COUNT reads %05h after a later write of %05h, the swept write was performed again",
                       status, ~data[19:0]));
      end
    end
  endtask

  initial begin
    read_case(CASE_FOLDER, "case");
    axil_random = 32'h8765_4321;
    critical_hits[KIND_START] = 0;
    critical_hits[KIND_VALUE] = 0;

    release_resets();
    wait_status(3, 1'b1, "READY after power-on");

    for (int kind = KIND_START; kind <= KIND_VALUE; kind++) begin
      for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
        for (int phase = 0; phase < 2; phase++) begin
          alignment(kind, offset, phase[0]);
        end
      end
    end
    alignment_name = "end of the sweep";

    for (int kind = KIND_START; kind <= KIND_VALUE; kind++) begin
      if (critical_hits[kind] == 0) begin
        fail($sformatf("no %s was taken at edge F + %0d, whose request meets the block",
                       kind == KIND_START ? "START" : "MCU_COUNT write", BLOCK_EDGE - 1));
      end
    end
    $display("FIGURE alignments %0d: %0d START and %0d MCU_COUNT writes taken at F + %0d, %0d taken after the reset%s",
             alignments, critical_hits[KIND_START], critical_hits[KIND_VALUE], BLOCK_EDGE - 1, late_writes,
             $sformatf(", %0d not performed, %0d responses lost", dropped_writes, lost_responses));
    $display("BENCH PASS %0d core cycles", core_cycle);
    $finish;
  end

  initial begin
    wait (core_cycle == RUN_LIMIT);
    fail("run limit reached");
  end

endmodule
