`timescale 1ns / 1ps

// The shared bench body instantiates the 1.3 top by name. Without JDEC_FULL_BLOCK the derivative stands in under
// that name, so the same bench records on 1.3 and compares on the derivative.
`ifndef JDEC_FULL_BLOCK
module jdec (
  input  logic        core_clk,
  input  logic        ctrl_clk,
  input  logic        core_rst_n,
  input  logic        ctrl_rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic [2:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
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
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  jdec_mono core (.*);

endmodule
`endif

module jdec_mono_trace_tb;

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

  // Cycle numbers stay out of the file, so a product that takes other cycles but sends the same beats in the
  // same order gives the same lines.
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

    // The cut count is set only after start_scan has cleared the beat count, because the previous scan's count
    // would otherwise hold m_axis_tready low while the registers are written.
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
  endtask

  // Only cases on tables 0 and 2, which both products decode alike. Every Huffman case among them writes the
  // whole of both tables, so an arithmetic scan before it changes nothing on either product. The gaps step
  // through 0 to 30 percent, and ri1, slots_full and long_scan are held as in the locked runs.
  task automatic mono_scans();

    // locked cases
    run_scan("workload", 0, 0, -1, 0, 0);
    run_scan("sparse_dense", 10, 0, -1, 0, 0);
    run_scan("short_last", 20, 0, -1, 0, 0);
    run_scan("ri0", 30, 0, -1, 0, 0);
    run_scan("ri1", 0, 10, 2, 4000, 0);
    run_scan("lost_rst", 10, 10, -1, 0, 0);
    run_scan("bad_code", 20, 10, -1, 0, 0);
    run_scan("no_eoi", 30, 10, -1, 0, 0);
    run_scan("eoi_pad", 0, 20, -1, 0, 0);
    run_scan("fill_tkeep", 10, 20, -1, 0, 0);
    run_scan("extra_tail", 20, 20, -1, 0, 0);
    run_scan("slots_full", 30, 20, 2, 3000, 0);
    run_scan("long_scan", 0, 30, 16 * 2000 + 2, 3000, 0);
    run_scan("code_lengths", 10, 30, -1, 0, 0);
    run_scan("arith12", 20, 30, -1, 0, 0);
    run_scan("arith_detail", 30, 30, -1, 0, 0);
    run_scan("arith_starve", 99, 0, -1, 0, 0);
    run_scan("one_error", 10, 0, -1, 0, 0);
    run_scan("two_regions", 20, 0, -1, 0, 0);
    run_scan("first_block", 30, 0, -1, 0, 0);
    run_scan("no_eoi_whole", 0, 10, -1, 0, 0);

    // cases of release 1.4
    run_scan("mono_huffman", 10, 10, -1, 0, 0);
    run_scan("mono_arith", 20, 10, -1, 0, 0);
    run_scan("mono_d1_huffman", 30, 10, -1, 0, 0);
    run_scan("mono_d1_arith", 0, 20, -1, 0, 0);
    run_scan("mono_d1_full", 10, 20, -1, 0, 0);
    run_scan("mono_table1_unused", 20, 20, -1, 0, 0);
    run_scan("mono_tables13", 30, 20, -1, 0, 0);

    // abandoned by a core reset, then run again in full
    run_scan("mono_huffman", 0, 0, -1, 0, 300);
    run_scan("mono_huffman", 20, 20, -1, 0, 0);
  endtask

  initial begin
    read_plusargs();
    stream_random = 32'h1357_9BDF ^ seed;
    ready_random = 32'h2468_ACE0 ^ (seed << 4);

    release_resets();
    wait_status(3, "READY after power-on");

    mono_scans();
    close_trace();
    $display("BENCH PASS %0d scans, %0d core cycles, %0d beats, %0d trace lines", scan_number, core_cycle,
             total_beats, trace_lines);
    $finish;
  end

  initial begin
    wait (core_cycle == RUN_LIMIT);
    fail("run limit reached");
  end

endmodule
