`timescale 1ns / 1ps

module jdec_trace_tb;

  localparam int STREAM_DEPTH = 65536;
  localparam int AXIL_IDLE_CYCLES = 1;
  localparam bit AXIL_SKEW = 1'b1;

  `include "jdec_bench.svh"

  localparam int CORE_RESET_CYCLES = 6;
  localparam longint RUN_LIMIT = 3000000;
  localparam int EXPECT_DEPTH = 65536;

  // registers polled while a scan runs
  localparam int POLL_COUNT = 14;
  localparam logic [11:0] POLL_ADDRESS [POLL_COUNT] = '{
    12'h008, 12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C,
    12'h060, 12'h064, 12'h014, 12'h020, 12'h030};

  // case data
  logic [67:0] expect_beats [EXPECT_DEPTH];
  string case_name;
  int scan_number = 0;
  int expect_count;

  // run state
  int unsigned seed = 1;
  logic [31:0] stream_random;
  logic [31:0] ready_random;
  int stream_gap;
  int ready_gap;
  bit stream_enable = 1'b0;
  int stream_sent;
  int stream_taken;
  int output_count;
  int total_beats = 0;
  int mismatch_count;
  int hold_at;
  int hold_length;
  int hold_left;
  int cut_at;

  // trace
  int trace_file;
  bit trace_write;
  int trace_lines = 0;
  string reference_line;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d, scan %0d %s, beat %0d)", reason, core_cycle, scan_number, case_name,
             output_count);
    $finish;
  endtask

  // One line a taken beat and a line at each scan's start and end, so that a 1.3 run that takes other
  // cycles but sends the same beats in the same order gives the same file.
  task automatic trace(input string line);
    if (trace_write) begin
      $fdisplay(trace_file, "%s", line);
    end else begin
      if ($fgets(reference_line, trace_file) == 0) begin
        fail($sformatf("the reference trace ended before: %s", line));
      end
      if (reference_line.len() > 0 && reference_line[reference_line.len() - 1] == "\n") begin
        reference_line = reference_line.substr(0, reference_line.len() - 2);
      end
      if (reference_line != line) begin
        fail($sformatf("trace line %0d differs from the reference: %s, expected %s", trace_lines + 1, line,
                       reference_line));
      end
    end
    trace_lines = trace_lines + 1;
  endtask

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
  end

  // stream driver, dropped at a core reset
  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      stream_taken = stream_taken + 1;
    end
    if (!s_axis_tvalid || s_axis_tready || !core_rst_n || !stream_enable) begin
      stream_random = xorshift(stream_random);
      #(DRIVE_DELAY);
      if (core_rst_n && stream_enable && stream_sent < stream_count && stream_random % 100 >= stream_gap) begin
        s_axis_tdata = stream_beats[stream_sent][31:0];
        s_axis_tkeep = stream_beats[stream_sent][35:32];
        s_axis_tlast = stream_beats[stream_sent][36];
        s_axis_tvalid = 1'b1;
        stream_sent = stream_sent + 1;
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end
  end

  // coefficient port
  always @(posedge core_clk) begin
    logic [67:0] beat;
    if (m_axis_tvalid && m_axis_tready) begin
      beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      trace($sformatf("beat %0d %0d %h %0d %h", scan_number, output_count, m_axis_tuser, m_axis_tlast,
                      m_axis_tdata));
      if (output_count >= expect_count) begin
        fail("a coefficient beat is taken with none due");
      end
      if (beat != expect_beats[output_count]) begin
        mismatch_count = mismatch_count + 1;
        $display("mismatch at beat %0d: %h, expected %h", output_count, beat, expect_beats[output_count]);
        if (mismatch_count >= 4) begin
          fail("coefficient beats differ from the model");
        end
      end
      output_count = output_count + 1;
      total_beats = total_beats + 1;
    end

    // Back-pressure is drawn in every cycle. A scan that a core reset cuts stops taking beats at an
    // exact count, so both runs cut it after the same beat.
    ready_random = xorshift(ready_random);
    #(DRIVE_DELAY);
    if (!core_rst_n || (cut_at > 0 && output_count >= cut_at)) begin
      m_axis_tready = 1'b0;
    end else if (hold_left > 0) begin
      hold_left = hold_left - 1;
      m_axis_tready = 1'b0;
    end else if (output_count == hold_at && hold_length > 0) begin
      hold_left = hold_length;
      hold_length = 0;
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = ready_random[15:0] % 100 >= ready_gap;
    end
  end

  task automatic wait_status(input int bit_index, input string what);
    logic [31:0] status;
    logic [1:0] response;
    int tries;
    tries = 0;
    do begin
      axil_read(REG_STATUS, status, response);
      tries = tries + 1;
      if (tries > 4000) begin
        fail({"STATUS never showed ", what});
      end
    end while (!status[bit_index]);
  endtask

  task automatic read_check(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response != OKAY) begin
      fail($sformatf("the read of 0x%03h ended with response %0d", address, response));
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    read_meta(folder, "case");
    expect_count = meta[2];
    $readmemh({folder, "axil.mem"}, axil_words);
    $readmemh({folder, "stream.mem"}, stream_beats);
    $readmemh({folder, "expect.mem"}, expect_beats);
  endtask

  task automatic core_reset();
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b0;
    stream_enable = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    wait_status(3, "READY after a core reset");
  endtask

  // one scan, cut by a core reset after cut_after beats
  task automatic run_scan(input string name, input int input_gap, input int output_gap, input int hold_beat,
                          input int hold_cycles, input int cut_after);
    logic [31:0] data;
    logic [31:0] busy_sum;
    logic [31:0] flags;
    logic [31:0] blocks_out;
    logic [31:0] error_blocks;
    logic [31:0] first_error;
    logic [31:0] last_error;
    int poll;
    int idle;
    int seen;
    scan_number = scan_number + 1;
    load_case(name);
    trace($sformatf("scan %0d %s", scan_number, name));
    write_registers();
    stream_sent = 0;
    stream_taken = 0;
    output_count = 0;
    mismatch_count = 0;
    stream_gap = input_gap;
    ready_gap = output_gap;
    hold_at = hold_beat;
    hold_length = hold_cycles;
    hold_left = 0;
    cut_at = cut_after;
    write_check(REG_IRQ_ENABLE, 32'h3);
    write_check(REG_CONTROL, CONTROL_START);
    stream_enable = 1'b1;
    poll = 0;
    idle = 0;
    seen = 0;
    while (output_count < expect_count || stream_taken < stream_count) begin
      if (cut_after > 0 && output_count >= cut_after) begin
        core_reset();
        cut_at = 0;
        trace($sformatf("scan %0d cut after %0d beats", scan_number, output_count));
        $display("scan %s: cut by a core reset after %0d beats at cycle %0d", name, output_count, core_cycle);
        return;
      end
      axil_random = xorshift(axil_random);
      if (axil_random[4:0] == 0) begin
        write_check(REG_CONTROL, CONTROL_SNAPSHOT);
      end else begin
        read_check(POLL_ADDRESS[poll % POLL_COUNT], data);
        poll = poll + 1;
      end
      repeat (axil_random[7:5]) @(posedge ctrl_clk);
      idle = (output_count == seen) ? idle + 1 : 0;
      seen = output_count;
      if (idle > STALL_LIMIT / 16) begin
        fail($sformatf("no progress: %0d of %0d beats out, %0d of %0d stream beats in",
                       output_count, expect_count, stream_taken, stream_count));
      end
    end
    stream_enable = 1'b0;
    wait_status(1, "DONE");

    // The lanes' split of the busy cycles depends on timing, so only the sum is checked.
    busy_sum = 0;
    for (int i = 0; i < 4; i++) begin
      read_check(REG_LANE_BUSY0 + 12'(4 * i), data);
      busy_sum = busy_sum + data;
    end
    read_check(REG_ERROR_FLAGS, flags);
    read_check(REG_BLOCKS_OUT, blocks_out);
    read_check(REG_ERROR_BLOCKS, error_blocks);
    read_check(REG_FIRST_ERROR, first_error);
    read_check(REG_LAST_ERROR, last_error);
    trace($sformatf("scan %0d end flags %h blocks %0d error blocks %0d first %h last %h", scan_number, flags,
                    blocks_out, error_blocks, first_error, last_error));
    if (output_count != expect_count) begin
      fail($sformatf("%0d beats out, expected %0d", output_count, expect_count));
    end
    if (blocks_out != meta[3]) begin
      fail($sformatf("BLOCKS_OUT reads %0d, expected %0d", blocks_out, meta[3]));
    end
    if (busy_sum != meta[4]) begin
      fail($sformatf("the busy counters add up to %0d, expected %0d", busy_sum, meta[4]));
    end
    if (flags != meta[5]) begin
      fail($sformatf("ERROR_FLAGS reads %02h, expected %02h", flags, meta[5]));
    end
    if (mismatch_count != 0) begin
      fail("coefficient beats differ from the model");
    end
    write_check(REG_CONTROL, CONTROL_CLEAR_DONE | CONTROL_CLEAR_ERROR);
    $display("scan %s: %0d beats at cycle %0d", name, output_count, core_cycle);
  endtask

  initial begin
    string trace_name;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    stream_random = 32'h1234_5678 ^ seed;
    ready_random = 32'h0F1E_2D3C ^ (seed << 4);
    axil_random = 32'h8765_4321 ^ (seed << 8);
    if ($value$plusargs("trace=%s", trace_name)) begin
      trace_write = 1'b1;
      trace_file = $fopen(trace_name, "w");
    end else if ($value$plusargs("reference=%s", trace_name)) begin
      trace_write = 1'b0;
      trace_file = $fopen(trace_name, "r");
    end else begin
      fail("give +trace=FILE to record or +reference=FILE to compare");
    end
    if (trace_file == 0) begin
      fail({"cannot open ", trace_name});
    end

    release_resets();
    wait_status(3, "READY after power-on");

    // the clock-gating bench's scans with its gaps and holds
    run_scan("three_comp", 20, 20, 600, 3000, 0);
    run_scan("arith8", 10, 30, -1, 0, 0);
    run_scan("reload_a", 0, 0, -1, 0, 0);
    run_scan("reload_arith", 30, 10, -1, 0, 0);
    run_scan("reload_b", 10, 10, 200, 1500, 0);
    run_scan("ri1", 0, 0, 1, 4000, 0);
    run_scan("slots_full", 10, 10, 1, 3000, 0);
    run_scan("bad_code", 20, 20, -1, 0, 0);
    run_scan("lost_rst", 10, 30, -1, 0, 0);
    run_scan("short_last", 0, 0, -1, 0, 0);
    run_scan("three_comp", 10, 10, -1, 0, 1000);
    run_scan("three_comp", 30, 30, -1, 0, 0);
    run_scan("arith12", 0, 0, -1, 0, 0);

    if (!trace_write && $fgets(reference_line, trace_file) != 0) begin
      fail($sformatf("the reference trace goes on after the run: %s", reference_line));
    end
    $fclose(trace_file);
    $display("BENCH PASS %0d core cycles, %0d beats, %0d trace lines", core_cycle, total_beats, trace_lines);
    $finish;
  end

  initial begin
    wait (core_cycle == RUN_LIMIT);
    fail("run limit reached");
  end

endmodule
