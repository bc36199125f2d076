`timescale 1ns / 1ps

`ifdef JDEC_RELEASE_CHECK
`include "jdec_release_check.sv"
`endif

module jdec_trace_tb;

  `include "jdec_trace.svh"

  initial begin
    read_plusargs();
    stream_random = 32'h1234_5678 ^ seed;
    ready_random = 32'h0F1E_2D3C ^ (seed << 4);

    release_resets();
    wait_status(3, "READY after power-on");

    run_scans();
    close_trace();
    $display("BENCH PASS %0d core cycles, %0d beats, %0d trace lines", core_cycle, total_beats, trace_lines);
    $finish;
  end

endmodule
