// included in the body of a port trace bench, which declares its own initial block that plays the scans

localparam int STREAM_DEPTH = 65536;
localparam int AXIL_IDLE_CYCLES = 1;
localparam bit AXIL_SKEW = 1'b1;

`include "jdec_bench.svh"

localparam longint RUN_LIMIT = 3000000;
localparam int EXPECT_DEPTH = 65536;

`include "jdec_case.svh"
`include "jdec_gating_scans.svh"

int scan_number = 0;
logic [31:0] stream_random;
logic [31:0] ready_random;
int total_beats = 0;
int cut_at;

task automatic fail(input string reason);
  $display("BENCH FAIL %s (cycle %0d, scan %0d %s, beat %0d)", reason, core_cycle, scan_number, case_name,
           output_count);
  $finish;
endtask

// Cycle numbers stay out of the file, so a run that takes other cycles but sends the same beats in the same order
// gives the same lines.
task automatic trace(input string line);
  if (trace_write) begin
    $fdisplay(trace_file, "%s", line);
  end else begin
    if (read_reference() == 0) begin
      fail($sformatf("the reference trace ended before: %s", line));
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
    offer_stream(stream_random);
  end
end

// coefficient port
always @(posedge core_clk) begin
  if (m_axis_tvalid && m_axis_tready) begin
    trace($sformatf("beat %0d %0d %h %0d %h", scan_number, output_count, m_axis_tuser, m_axis_tlast,
                    m_axis_tdata));
    if (output_count >= expect_count) begin
      fail("a coefficient beat is taken with none due");
    end
    check_beat();
    total_beats = total_beats + 1;
  end

  // Back-pressure is drawn in every cycle. A scan that a core reset cuts stops taking beats at an exact count, so
  // both runs cut it after the same beat.
  ready_random = xorshift(ready_random);
  #(DRIVE_DELAY);
  m_axis_tready = next_ready(!core_rst_n || (cut_at > 0 && output_count >= cut_at), ready_random);
end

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
  bit cut;
  scan_number = scan_number + 1;
  load_case(name);
  trace($sformatf("scan %0d %s", scan_number, name));

  // The cut count is set only once start_scan has cleared the beat count, because the previous scan's count would
  // otherwise hold m_axis_tready low while the registers are written.
  start_scan(input_gap, output_gap, hold_beat, hold_cycles);
  cut_at = cut_after;
  poll_scan(cut_after, 1'b1, cut);
  if (cut) begin
    cut_at = 0;
    trace($sformatf("scan %0d cut after %0d beats", scan_number, output_count));
    $display("scan %s: cut by a core reset after %0d beats at cycle %0d", name, output_count, core_cycle);
    return;
  end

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
`ifdef JDEC_RELEASE_CHECK
  $display("scan %s: release check, %s", name, dut.u_reassembly.u_release_check.summary());
`endif
endtask

initial begin
  wait (core_cycle == RUN_LIMIT);
  fail("run limit reached");
end
