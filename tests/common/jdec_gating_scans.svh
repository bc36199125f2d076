// included after jdec_case.svh by the clock-gating and trace benches, which play the same scans and declare
// their own run_scan task

localparam int CORE_RESET_CYCLES = 6;

// registers polled while a scan runs
localparam int POLL_COUNT = 14;
localparam logic [11:0] POLL_ADDRESS [POLL_COUNT] = '{
  12'h008, 12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C,
  12'h060, 12'h064, 12'h014, 12'h020, 12'h030};

string case_name;

// run state
int unsigned seed = 1;
int stream_gap;
int ready_gap;
int output_count;
int mismatch_count;
int hold_at;
int hold_length;
int hold_left;

// trace file
int trace_file;
bit trace_write;
int trace_lines = 0;
string reference_line;

// +seed, and +trace=FILE to record or +reference=FILE to compare
task automatic read_plusargs();
  string trace_name;
  if ($value$plusargs("seed=%d", seed)) begin
  end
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
endtask

// next line of the reference into reference_line, without its newline, and 0 at the end of the file
function automatic int read_reference();
  int count;
  count = $fgets(reference_line, trace_file);
  if (reference_line.len() > 0 && reference_line[reference_line.len() - 1] == "\n") begin
    reference_line = reference_line.substr(0, reference_line.len() - 2);
  end
  return count;
endfunction

task automatic close_trace();
  if (!trace_write && $fgets(reference_line, trace_file) != 0) begin
    fail($sformatf("the reference trace goes on after the run: %s", reference_line));
  end
  $fclose(trace_file);
endtask

// stream beat at a random gap, given the draw a drive delay after the edge
task automatic offer_stream(input logic [31:0] random);
  if (core_rst_n && stream_enable && stream_sent < stream_count && random % 100 >= stream_gap) begin
    send_stream_beat();
  end else begin
    s_axis_tvalid = 1'b0;
  end
endtask

// a taken coefficient beat against the model
task automatic check_beat();
  logic [67:0] beat;
  beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
  if (beat != expect_beats[output_count]) begin
    mismatch_count = mismatch_count + 1;
    $display("mismatch at beat %0d: %h, expected %h", output_count, beat, expect_beats[output_count]);
    if (mismatch_count >= 4) begin
      fail("coefficient beats differ from the model");
    end
  end
  output_count = output_count + 1;
endtask

// m_axis_tready at a random gap, low while stopped and through the scan's one long hold
function automatic bit next_ready(input bit stopped, input logic [31:0] random);
  if (stopped) begin
    return 1'b0;
  end
  if (hold_left > 0) begin
    hold_left = hold_left - 1;
    return 1'b0;
  end
  if (output_count == hold_at && hold_length > 0) begin
    hold_left = hold_length;
    hold_length = 0;
    return 1'b0;
  end
  return random[15:0] % 100 >= ready_gap;
endfunction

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

task automatic load_case(input string name);
  case_name = name;
  read_case({"tests/cases/", name, "/"}, "case");
endtask

// A core reset in mid-scan abandons the scan, after which the bench must see READY again.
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

// program the loaded case and start it
task automatic start_scan(input int input_gap, input int output_gap, input int hold_beat, input int hold_cycles);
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
  write_check(REG_IRQ_ENABLE, 32'h3);
  write_check(REG_CONTROL, CONTROL_START);
  stream_enable = 1'b1;
endtask

// Polls the registers and writes SNAPSHOT at random until the scan is DONE. With cut_after > 0 a core reset
// abandons the scan once that many beats have left, and cut is set.
task automatic poll_scan(input int cut_after, input bit check_reads, output bit cut);
  logic [31:0] data;
  logic [1:0] response;
  int poll;
  int idle;
  int seen;
  cut = 1'b0;
  poll = 0;
  idle = 0;
  seen = 0;
  while (output_count < expect_count || stream_taken < stream_count) begin
    if (cut_after > 0 && output_count >= cut_after) begin
      core_reset();
      cut = 1'b1;
      return;
    end
    axil_random = xorshift(axil_random);
    if (axil_random[4:0] == 0) begin
      write_check(REG_CONTROL, CONTROL_SNAPSHOT);
    end else begin
      if (check_reads) begin
        read_check(POLL_ADDRESS[poll % POLL_COUNT], data);
      end else begin
        axil_read(POLL_ADDRESS[poll % POLL_COUNT], data, response);
      end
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
endtask

// case, input gap and output gap in percent, output hold at a beat for a number of cycles, and the cut
task automatic run_scans();

  // modes in turn, so that each decoder's gates close and open again
  run_scan("three_comp", 20, 20, 600, 3000, 0);
  run_scan("arith8", 10, 30, -1, 0, 0);
  run_scan("reload_a", 0, 0, -1, 0, 0);
  run_scan("reload_arith", 30, 10, -1, 0, 0);
  run_scan("reload_b", 10, 10, 200, 1500, 0);

  // short intervals, a held output with every slot filled, errors
  run_scan("ri1", 0, 0, 1, 4000, 0);
  run_scan("slots_full", 10, 10, 1, 3000, 0);
  run_scan("bad_code", 20, 20, -1, 0, 0);
  run_scan("lost_rst", 10, 30, -1, 0, 0);
  run_scan("short_last", 0, 0, -1, 0, 0);

  // abandoned by a core reset, then run again in full
  run_scan("three_comp", 10, 10, -1, 0, 1000);
  run_scan("three_comp", 30, 30, -1, 0, 0);
  run_scan("arith12", 0, 0, -1, 0, 0);
endtask
