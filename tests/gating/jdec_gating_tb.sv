`timescale 1ns / 1ps

module jdec_gating_tb;

  localparam int STREAM_DEPTH = 65536;
  localparam int AXIL_IDLE_CYCLES = 1;
  localparam bit AXIL_SKEW = 1'b1;

  `include "jdec_bench.svh"

  localparam longint RUN_LIMIT = 2000000;
  localparam int EXPECT_DEPTH = 65536;

  `include "jdec_case.svh"
  `include "jdec_gating_scans.svh"

  logic [31:0] stimulus_random;

  // port trace
  bit tracing = 1'b0;
  logic [127:0] port_state;
  logic [127:0] port_last;
  string trace_line;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d, case %s)", reason, core_cycle, case_name);
    $finish;
  endtask

  // Every port is compared in every core cycle from the first reset release on, so a port that takes one
  // cycle longer shows even where the data is right.
  assign port_state = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata,
                       s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
                       s_axil_rvalid, s_axil_rresp, s_axil_rdata, irq, scan_out};

  // cycles are counted at the falling edge, ahead of the trace, and the clock starts low with no edge at time zero
  always @(negedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (tracing && (trace_lines == 0 || port_state !== port_last)) begin
      trace_line = $sformatf("%0d %h", core_cycle, port_state);
      if (trace_write) begin
        $fdisplay(trace_file, "%s", trace_line);
      end else begin
        if (read_reference() == 0) begin
          fail($sformatf("ports change after the reference trace ended: %s", trace_line));
        end
        if (reference_line != trace_line) begin
          fail($sformatf("ports differ from the reference: %s, expected %s", trace_line, reference_line));
        end
      end
      trace_lines = trace_lines + 1;
      port_last = port_state;
    end
  end

  // stream driver
  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      stream_taken = stream_taken + 1;
    end
    if (!s_axis_tvalid || s_axis_tready) begin
      stimulus_random = xorshift(stimulus_random);
      #(DRIVE_DELAY);
      offer_stream(stimulus_random);
    end
  end

  // coefficient port: data against the model, back-pressure at random and one long hold a scan
  always @(posedge core_clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (output_count >= expect_count) begin
        fail("a coefficient beat is offered with none due");
      end
      check_beat();
    end
    stimulus_random = xorshift(stimulus_random);
    #(DRIVE_DELAY);
    m_axis_tready = next_ready(!core_rst_n, stimulus_random);
  end

  // One scan: program, start, poll the counters and snapshot while it runs, then check and clear.
  // With cut_after > 0 the scan is abandoned by a core reset once that many beats have left.
  task automatic run_scan(input string name, input int input_gap, input int output_gap, input int hold_beat,
                          input int hold_cycles, input int cut_after);
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] busy_sum;
    bit cut;
    load_case(name);
    start_scan(input_gap, output_gap, hold_beat, hold_cycles);
    poll_scan(cut_after, 1'b0, cut);
    if (cut) begin
      return;
    end

    // the end of the scan takes the busy snapshot, so no SNAPSHOT is written here
    busy_sum = 0;
    for (int i = 0; i < POLL_COUNT; i++) begin
      axil_read(POLL_ADDRESS[i], data, response);
      if (POLL_ADDRESS[i] >= REG_LANE_BUSY0 && POLL_ADDRESS[i] < REG_LANE_BUSY0 + 12'h010) begin
        busy_sum = busy_sum + data;
      end
      if (POLL_ADDRESS[i] == REG_BLOCKS_OUT && data != meta[3]) begin
        fail($sformatf("BLOCKS_OUT reads %0d, expected %0d", data, meta[3]));
      end
    end
    if (busy_sum != meta[4]) begin
      fail($sformatf("the busy counters add up to %0d, expected %0d", busy_sum, meta[4]));
    end
    if (mismatch_count != 0) begin
      fail("coefficient beats differ from the model");
    end
    write_check(REG_CONTROL, CONTROL_CLEAR_DONE | CONTROL_CLEAR_ERROR);
    $display("scan %s: %0d beats at cycle %0d", name, output_count, core_cycle);
  endtask

  initial begin
    read_plusargs();
    stimulus_random = 32'h1234_5678 ^ seed;

    release_resets();
    tracing = 1'b1;
    wait_status(3, "READY after power-on");

    run_scans();
    close_trace();
    $display("BENCH PASS %0d core cycles, %0d trace lines", core_cycle, trace_lines);
    $finish;
  end

  initial begin
    wait (core_cycle == RUN_LIMIT);
    fail("run limit reached");
  end

endmodule
