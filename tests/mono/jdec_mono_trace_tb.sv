`timescale 1ns / 1ps

// The derivative stands in for the 1.3 top unless JDEC_FULL_BLOCK is defined, so the same bench records on 1.3 and
// compares on the derivative.
`ifndef JDEC_FULL_BLOCK
`define JDEC_TOP jdec_mono
`endif

module jdec_mono_trace_tb;

  `include "jdec_trace.svh"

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
    run_scan("mono_three_comp", 0, 30, -1, 0, 0);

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

endmodule
