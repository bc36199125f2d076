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

  // register trace
  localparam int REGISTER_GROUPS = 13;
  localparam int GROUP_WIDTH = 256;
  localparam string GROUP_NAME [REGISTER_GROUPS] = '{
    "coder0", "coder1", "coder2", "coder3", "symbol0", "symbol1", "symbol2", "symbol3",
    "drain0", "drain1", "drain2", "drain3", "axil_read"};

  logic [GROUP_WIDTH-1:0] register_state [REGISTER_GROUPS];
  logic [GROUP_WIDTH-1:0] register_last [REGISTER_GROUPS];
  int register_file;
  bit register_write;
  int register_cycles = 0;
  int register_lines = 0;
  string register_reference;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d, case %s)", reason, core_cycle, case_name);
    $finish;
  endtask

  // Every port is compared in every core cycle from the first reset release on, so a port that takes one
  // cycle longer shows even where the data is right.
  assign port_state = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata,
                       s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
                       s_axil_rvalid, s_axil_rresp, s_axil_rdata, irq, scan_out};

  // The registers behind the gates whose mutants keep every port are compared as well. They must hold the
  // values of the ungated release in every cycle, so a gate that misses a load shows at once.
`define JDEC_LANE_REGISTERS(index, lane) \
  assign register_state[index] = GROUP_WIDTH'({ \
    dut.lane.u_qm_decoder.phase, dut.lane.u_qm_decoder.step, dut.lane.u_qm_decoder.clear_word, \
    dut.lane.u_qm_decoder.code_loaded, dut.lane.u_qm_decoder.a_register, dut.lane.u_qm_decoder.c_register, \
    dut.lane.u_qm_decoder.decision, dut.lane.u_qm_decoder.bin_address, dut.lane.u_qm_decoder.bin_fixed, \
    dut.lane.u_qm_decoder.read_lane, dut.lane.u_qm_decoder.component, dut.lane.u_qm_decoder.dc_context, \
    dut.lane.u_qm_decoder.sign, dut.lane.u_qm_decoder.category, dut.lane.u_qm_decoder.bits_left, \
    dut.lane.u_qm_decoder.magnitude, dut.lane.u_qm_decoder.k}); \
  assign register_state[index + 4] = GROUP_WIDTH'({ \
    dut.lane.u_huff_decoder.running, dut.lane.u_huff_decoder.preparing, dut.lane.u_huff_decoder.phase_b, \
    dut.lane.u_huff_decoder.halted, dut.lane.u_huff_decoder.dc_symbol, dut.lane.u_huff_decoder.dc_table, \
    dut.lane.u_huff_decoder.ac_table, dut.lane.u_huff_decoder.bank_select, dut.lane.u_huff_decoder.half_select, \
    dut.lane.u_huff_decoder.no_match_b, dut.lane.u_huff_decoder.symbol_c, dut.lane.u_huff_decoder.dc_c, \
    dut.lane.u_huff_decoder.run_c, dut.lane.u_huff_decoder.size_c, dut.lane.u_huff_decoder.end_of_block_c, \
    dut.lane.u_huff_decoder.zero_run_c, dut.lane.u_huff_decoder.magnitude_c, dut.lane.u_huff_decoder.block_end_c, \
    dut.lane.u_huff_decoder.next_component_c, dut.lane.u_huff_decoder.no_match_c, \
    dut.lane.u_huff_decoder.short_code_c, dut.lane.u_huff_decoder.zigzag, dut.lane.u_huff_decoder.blocks_left, \
    dut.lane.u_huff_decoder.component, dut.lane.u_huff_decoder.finished}); \
  assign register_state[index + 8] = GROUP_WIDTH'({ \
    dut.lane.u_drain.head, dut.lane.u_drain.head_next, dut.lane.u_drain.loaded, dut.lane.u_drain.remaining, \
    dut.lane.u_drain.block, dut.lane.u_drain.comp, dut.lane.u_drain.error, dut.lane.u_drain.started, \
    dut.lane.u_drain.group});

  `JDEC_LANE_REGISTERS(0, u_lane0)
  `JDEC_LANE_REGISTERS(1, u_lane1)
  `JDEC_LANE_REGISTERS(2, u_lane2)
  `JDEC_LANE_REGISTERS(3, u_lane3)
`undef JDEC_LANE_REGISTERS

  assign register_state[12] = GROUP_WIDTH'({dut.u_axil_regs.ar_address, dut.u_axil_regs.r_error,
                                            dut.u_axil_regs.r_data});

  // +registers=FILE to record, +register_reference=FILE to compare
  task automatic open_registers();
    string name;
    if ($value$plusargs("registers=%s", name)) begin
      register_write = 1'b1;
      register_file = $fopen(name, "w");
    end else if ($value$plusargs("register_reference=%s", name)) begin
      register_write = 1'b0;
      register_file = $fopen(name, "r");
    end else begin
      fail("give +registers=FILE to record or +register_reference=FILE to compare");
    end
    if (register_file == 0) begin
      fail({"cannot open ", name});
    end
  endtask

  // The reference holds a line for each group that changed. A compare keeps the reference's value of every
  // group, so a difference names its group and cycle.
  logic [GROUP_WIDTH-1:0] register_expected [REGISTER_GROUPS];
  bit reference_pending = 1'b0;
  longint reference_cycle;
  int reference_group;
  logic [GROUP_WIDTH-1:0] reference_value;

  task automatic next_register_line(output bit found);
    string name;
    found = $fgets(register_reference, register_file) != 0;
    if (!found) begin
      return;
    end
    if ($sscanf(register_reference, "%d %s %h", reference_cycle, name, reference_value) != 3) begin
      fail($sformatf("unreadable register line: %s", register_reference));
    end
    reference_group = -1;
    for (int g = 0; g < REGISTER_GROUPS; g++) begin
      if (GROUP_NAME[g] == name) begin
        reference_group = g;
      end
    end
    if (reference_group < 0) begin
      fail($sformatf("unknown register group in the reference: %s", register_reference));
    end
  endtask

  task automatic trace_registers();
    if (register_write) begin
      for (int g = 0; g < REGISTER_GROUPS; g++) begin
        if (register_cycles == 0 || register_state[g] !== register_last[g]) begin
          $fdisplay(register_file, "%0d %s %0h", core_cycle, GROUP_NAME[g], register_state[g]);
          register_last[g] = register_state[g];
          register_lines = register_lines + 1;
        end
      end
    end else begin
      if (register_cycles == 0) begin
        next_register_line(reference_pending);
      end
      while (reference_pending && reference_cycle == core_cycle) begin
        register_expected[reference_group] = reference_value;
        register_lines = register_lines + 1;
        next_register_line(reference_pending);
      end
      if (reference_pending && reference_cycle < core_cycle) begin
        fail($sformatf("the register reference is out of order: %s", register_reference));
      end
      for (int g = 0; g < REGISTER_GROUPS; g++) begin
        if (register_state[g] !== register_expected[g]) begin
          fail($sformatf("registers %s differ from the reference: %0h, expected %0h", GROUP_NAME[g],
                         register_state[g], register_expected[g]));
        end
      end
    end
    register_cycles = register_cycles + 1;
  endtask

  task automatic close_registers();
    if (!register_write && reference_pending) begin
      fail($sformatf("the reference registers go on after the run: %s", register_reference));
    end
    $fclose(register_file);
  endtask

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
    if (tracing) begin
      trace_registers();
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
    open_registers();
    stimulus_random = 32'h1234_5678 ^ seed;

    release_resets();
    tracing = 1'b1;
    wait_status(3, "READY after power-on");

    run_scans();
    close_trace();
    close_registers();
    $display("BENCH PASS %0d core cycles, %0d trace lines, %0d register lines in %0d cycles", core_cycle,
             trace_lines, register_lines, register_cycles);
    $finish;
  end

  initial begin
    wait (core_cycle == RUN_LIMIT);
    fail("run limit reached");
  end

endmodule
