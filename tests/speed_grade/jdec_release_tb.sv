`timescale 1ns / 1ps

`ifdef JDEC_RELEASE_CHECK
`include "jdec_release_check.sv"
`endif

module jdec_release_tb;

  localparam int STREAM_DEPTH = 4096;
  localparam int AXIL_IDLE_CYCLES = 1;
  localparam bit AXIL_SKEW = 1'b0;

  `include "jdec_bench.svh"

  localparam int LANES = 4;
  localparam int BEATS = 16;
  localparam int RELEASE_BOUND = 6;
  localparam int EXPECT_DEPTH = 8192;
  localparam longint RUN_LIMIT = 1000000;
  localparam int STATUS_TRIES = 4000;

  // A paced stream beat waits for this many idle cycles at the port, which covers a lane decoding the blocks
  // that the previous word completed.
  localparam int PAUSE_IDLE = 24;

  // In a staggered run every paced beat that goes after an empty port is followed by a second one a set gap
  // later, so that some blocks finish while the beats of the blocks before are still leaving. The gaps take
  // every value in turn.
  localparam int STAGGER_LEAST = 8;
  localparam int STAGGER_GAPS = 32;
  localparam int STAGGER_RUNS = 4;

  // A counted block meets no drain of another lane from 6 cycles before its cycle 0 to 1 cycle after, so no
  // other lane's beat reaches a bank in its cycles 1 to 3.
  localparam int QUIET_BEFORE = 6;
  localparam int QUIET_AFTER = 1;

  // first cycles of m_axis_tready under back-pressure
  localparam int RELEASE_POINTS = 16;
  localparam int RELEASE_AT [RELEASE_POINTS] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 16, 21, 30, 45};

  // fewest counted blocks a run, and fewest releases behind beats in flight and behind beats still to be taken
  // that the bound check times in all runs
  localparam int MIN_COUNTED = 32;
  localparam int MIN_BEHIND = 16;
  localparam int MIN_UNTAKEN = 8;

  `include "jdec_case.svh"

  string scan_folder;
  string run_name = "power-on";

  // lane-boundary registers, cycle 0
  logic [LANES-1:0] drain_valid;
  logic [LANES-1:0] drain_last;
  logic [LANES-1:0][6:0] drain_block;

  assign drain_valid = dut.u_reassembly.drn_valid;
  assign drain_last = dut.u_reassembly.drn_last;
  assign drain_block = dut.u_reassembly.drn_block;

  // run settings
  int unsigned seed = 1;
  bit armed = 1'b0;
  bit paced;
  bit staggered;
  bit pressure;
  logic [31:0] ready_random;

  // stream
  int port_idle;
  longint paced_at;
  bit stagger_due;
  int stagger_index;

  // port
  int output_count;
  int blocks_taken;
  int blocks_finished;
  bit offer_held = 1'b0;
  logic [67:0] offer_beat;
  int hold_left;
  longint last_drain [LANES];
  longint last_progress;

  // block being counted
  bit counting = 1'b0;
  bit counted;
  bit counted_quiet;
  int count_lane;
  int count_block;
  int count_point;
  longint count_start;
  longint count_first_beat;
  int release_index = 0;

  // figures
  int counted_blocks [LANES];
  int counted_least [LANES];
  int counted_most [LANES];
  int point_hits [RELEASE_POINTS];
  int crowded_blocks;
  int crowded_most;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d, run %s, beat %0d)", reason, core_cycle, run_name, output_count);
    $finish;
  endtask

  function automatic bit port_empty();
    return blocks_finished == blocks_taken && output_count == BEATS * blocks_taken && !m_axis_tvalid;
  endfunction

  // One block for the port, the count and the drivers, so that the drivers see the port as the count does.
  always @(posedge core_clk) begin
    logic [67:0] beat;
    int number;
    int count;
    core_cycle = core_cycle + 1;
    beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    if (armed) begin
      // beat held until taken
      if (offer_held && !m_axis_tvalid) begin
        fail("m_axis_tvalid fell without a handshake");
      end
      if (offer_held && m_axis_tvalid && beat != offer_beat) begin
        fail($sformatf("the beat on offer changed from %h to %h without a handshake", offer_beat, beat));
      end
      offer_held = m_axis_tvalid && !m_axis_tready;
      offer_beat = beat;
      if (m_axis_tvalid && output_count >= expect_count) begin
        fail("a coefficient beat is offered with none due");
      end

      // end of the count
      if (counting && !counted && m_axis_tvalid) begin
        counted = 1'b1;
        count = int'(core_cycle - count_start);
        if (counted_quiet) begin
          if (count > RELEASE_BOUND) begin
            fail($sformatf("block %0d of lane %0d showed its beat 0 %0d cycles after its last coefficient, bound %0d",
                           count_block, count_lane, count, RELEASE_BOUND));
          end
          counted_blocks[count_lane] = counted_blocks[count_lane] + 1;
          if (counted_blocks[count_lane] == 1 || count < counted_least[count_lane]) begin
            counted_least[count_lane] = count;
          end
          if (count > counted_most[count_lane]) begin
            counted_most[count_lane] = count;
          end
          if (pressure) begin
            point_hits[count_point] = point_hits[count_point] + 1;
          end
        end else begin
          crowded_blocks = crowded_blocks + 1;
          if (count > crowded_most) begin
            crowded_most = count;
          end
        end
      end

      // beats against the model
      if (m_axis_tvalid && m_axis_tready) begin
        if (beat != expect_beats[output_count]) begin
          fail($sformatf("beat %0d differs from the model: %h, expected %h", output_count, beat,
                         expect_beats[output_count]));
        end
        if (counting && output_count == BEATS * count_block) begin
          count_first_beat = core_cycle;
        end

        // one a cycle at full rate
        if (counting && counted_quiet && !pressure && output_count / BEATS == count_block
            && core_cycle != count_first_beat + output_count % BEATS) begin
          fail($sformatf("at full rate beat %0d of block %0d left %0d cycles after its beat 0", output_count % BEATS,
                         count_block, core_cycle - count_first_beat));
        end
        output_count = output_count + 1;
        if (m_axis_tlast) begin
          blocks_taken = blocks_taken + 1;
          if (counting && blocks_taken > count_block) begin
            counting = 1'b0;
          end
        end
      end

      // other lanes near cycle 0
      if (counting && !counted && core_cycle <= count_start + QUIET_AFTER) begin
        for (int i = 0; i < LANES; i++) begin
          if (i != count_lane && drain_valid[i]) begin
            counted_quiet = 1'b0;
          end
        end
      end

      // cycle 0 of a counted block
      for (int i = 0; i < LANES; i++) begin
        if (drain_valid[i] && drain_last[i]) begin
          number = blocks_taken + int'(7'(drain_block[i] - 7'(blocks_taken)));
          if (!counting && number == blocks_taken && port_empty()) begin
            counting = 1'b1;
            counted = 1'b0;
            count_lane = i;
            count_block = number;
            count_start = core_cycle;
            counted_quiet = 1'b1;
            for (int j = 0; j < LANES; j++) begin
              if (j != i && (drain_valid[j] || core_cycle - last_drain[j] <= QUIET_BEFORE)) begin
                counted_quiet = 1'b0;
              end
            end
            count_point = release_index % RELEASE_POINTS;
            release_index = release_index + 1;
          end
          blocks_finished = blocks_finished + 1;
        end
      end
      for (int i = 0; i < LANES; i++) begin
        if (drain_valid[i]) begin
          last_drain[i] = core_cycle;
        end
      end
      port_idle = port_empty() ? port_idle + 1 : 0;
      last_progress = (m_axis_tvalid && m_axis_tready) || (s_axis_tvalid && s_axis_tready) ? core_cycle
                      : last_progress;
      if (core_cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no beat moved on either port for %0d cycles, %0d of %0d blocks taken", STALL_LIMIT,
                       blocks_taken, expect_count / BEATS));
      end
    end
    if (s_axis_tvalid && s_axis_tready) begin
      stream_taken = stream_taken + 1;
    end

    ready_random = xorshift(ready_random);
    #(DRIVE_DELAY);

    // coefficient port
    if (!core_rst_n || !armed) begin
      m_axis_tready = 1'b0;
    end else if (!pressure) begin
      m_axis_tready = 1'b1;
    end else if (counting && core_cycle < count_start + RELEASE_AT[count_point]) begin
      m_axis_tready = 1'b0;
    end else if (counting) begin
      m_axis_tready = ready_random[7:0] >= 8'd64;
    end else if (hold_left > 0) begin
      hold_left = hold_left - 1;
      m_axis_tready = 1'b0;
    end else if (ready_random[15:8] == 8'd0) begin
      hold_left = 20 + ready_random[22:16];
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = ready_random[7:0] >= 8'd100;
    end

    // stream, paced beats after an empty port or at a staggered gap
    if (!s_axis_tvalid || s_axis_tready || !core_rst_n) begin
      if (core_rst_n && stream_enable && stream_sent < stream_count
          && (!paced || !stream_beats[stream_sent][37]
              || port_idle >= PAUSE_IDLE
              || (stagger_due && core_cycle - paced_at >= STAGGER_LEAST + stagger_index % STAGGER_GAPS))) begin
        if (paced && stream_beats[stream_sent][37]) begin
          stagger_due = staggered && port_idle >= PAUSE_IDLE;
          stagger_index = stagger_index + (stagger_due ? 0 : 1);
          port_idle = 0;
          paced_at = core_cycle;
        end
        send_stream_beat();
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end
  end

  task automatic wait_status(input int bit_index, input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      read_check(REG_STATUS, status);
      tries = tries + 1;
      if (tries > STATUS_TRIES) begin
        fail({"STATUS never showed ", what});
      end
    end while (!status[bit_index]);
  endtask

  task automatic run_scan(input string name, input bit pace, input bit back_pressure, input int stagger_from);
    logic [31:0] data;
    logic [31:0] busy_sum;
    int counted_total;
    string lanes;
    run_name = name;
    paced = pace;
    staggered = stagger_from >= 0;
    paced_at = core_cycle;
    stagger_due = 1'b0;
    stagger_index = stagger_from;
    pressure = back_pressure;
    stream_sent = 0;
    stream_taken = 0;
    output_count = 0;
    blocks_taken = 0;
    blocks_finished = 0;
    port_idle = 0;
    hold_left = 0;
    last_progress = core_cycle;
    counting = 1'b0;
    crowded_blocks = 0;
    crowded_most = 0;
    for (int i = 0; i < LANES; i++) begin
      counted_blocks[i] = 0;
      counted_least[i] = 0;
      counted_most[i] = 0;
      last_drain[i] = -1000;
    end
    for (int k = 0; k < RELEASE_POINTS; k++) begin
      point_hits[k] = 0;
    end

    write_registers();
    write_check(REG_CONTROL, CONTROL_START);
    armed = 1'b1;
    stream_enable = 1'b1;
    wait (output_count == expect_count && stream_taken == stream_count);
    stream_enable = 1'b0;
    wait_status(1, "DONE");
    armed = 1'b0;

    busy_sum = 0;
    for (int i = 0; i < LANES; i++) begin
      read_check(REG_LANE_BUSY0 + 12'(4 * i), data);
      busy_sum = busy_sum + data;
    end
    if (busy_sum != meta[4]) begin
      fail($sformatf("the busy counters add up to %0d, expected %0d", busy_sum, meta[4]));
    end
    read_check(REG_BLOCKS_OUT, data);
    if (data != meta[3]) begin
      fail($sformatf("BLOCKS_OUT reads %0d, expected %0d", data, meta[3]));
    end
    read_check(REG_ERROR_FLAGS, data);
    if (data != meta[5]) begin
      fail($sformatf("ERROR_FLAGS reads %02h, expected %02h", data, meta[5]));
    end
    write_check(REG_CONTROL, CONTROL_CLEAR_DONE | CONTROL_CLEAR_ERROR);

    counted_total = 0;
    lanes = "";
    for (int i = 0; i < LANES; i++) begin
      counted_total = counted_total + counted_blocks[i];
      lanes = {lanes, $sformatf("  lane %0d: %0d blocks", i, counted_blocks[i])};
      if (counted_blocks[i] > 0) begin
        lanes = {lanes, $sformatf(", %0d to %0d cycles", counted_least[i], counted_most[i])};
      end
    end
    $display("scan %s: %0d beats at cycle %0d, %0d blocks counted%s; %0d crowded blocks, up to %0d cycles",
             name, output_count, core_cycle, counted_total, lanes, crowded_blocks, crowded_most);
    if (paced && !staggered) begin
      if (counted_total < MIN_COUNTED) begin
        fail($sformatf("only %0d blocks were counted, fewer than %0d", counted_total, MIN_COUNTED));
      end
      for (int i = 0; i < LANES; i++) begin
        if (counted_blocks[i] == 0) begin
          fail($sformatf("no block of lane %0d was counted", i));
        end
      end
    end
    if (paced && !staggered && pressure) begin
      lanes = "";
      for (int k = 0; k < RELEASE_POINTS; k++) begin
        lanes = {lanes, $sformatf(" %0d:%0d", RELEASE_AT[k], point_hits[k])};
        if (point_hits[k] == 0) begin
          fail($sformatf("no counted block had m_axis_tready first high in its cycle %0d", RELEASE_AT[k]));
        end
      end
      $display("scan %s: counted blocks by the cycle of the first m_axis_tready%s", name, lanes);
    end
    for (int i = 0; i < LANES; i++) begin
      if (counted_blocks[i] > 0) begin
        $display("FIGURE release_cycles %s lane %0d: %0d to %0d over %0d blocks", name, i, counted_least[i],
                 counted_most[i], counted_blocks[i]);
      end
    end
`ifdef JDEC_RELEASE_CHECK
    report_release_check(name);
`endif
  endtask

`ifdef JDEC_RELEASE_CHECK
  // the bound release check's counts of the scan
  int behind_total = 0;
  int untaken_total = 0;

  task automatic report_release_check(input string name);
    $display("scan %s: release check, %s", name, dut.u_reassembly.u_release_check.summary());
    behind_total = behind_total + dut.u_reassembly.u_release_check.checked_behind;
    untaken_total = untaken_total + dut.u_reassembly.u_release_check.checked_untaken;
  endtask
`endif

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    ready_random = 32'h2468_ACE1 ^ seed;
    axil_random = 32'h8765_4321 ^ (seed << 8);
    if (!$value$plusargs("scan=%s", scan_folder)) begin
      fail("give +scan=FOLDER/ with the single-coefficient scan");
    end
    read_case(scan_folder, "scan");

    release_resets();
    wait_status(3, "READY after power-on");

    run_scan("full_paced", 1'b1, 1'b0, -1);
    run_scan("pressure_paced", 1'b1, 1'b1, -1);
    run_scan("pressure_bulk", 1'b0, 1'b1, -1);
    run_scan("full_bulk", 1'b0, 1'b0, -1);
    for (int k = 0; k < STAGGER_RUNS; k++) begin
      run_scan($sformatf("full_staggered%0d", k), 1'b1, 1'b0, k * STAGGER_GAPS / STAGGER_RUNS);
    end
    for (int k = 0; k < STAGGER_RUNS; k++) begin
      run_scan($sformatf("pressure_staggered%0d", k), 1'b1, 1'b1, k * STAGGER_GAPS / STAGGER_RUNS);
    end

`ifdef JDEC_RELEASE_CHECK
    $display("FIGURE release_behind: %0d releases behind beats in flight within %0d cycles, %0d %s", behind_total,
             RELEASE_BOUND, untaken_total, "of them behind beats still to be taken");
    if (behind_total < MIN_BEHIND || untaken_total < MIN_UNTAKEN) begin
      fail($sformatf("the release check timed %0d releases behind beats in flight, %0d behind beats still to be taken, %s",
                     behind_total, untaken_total, $sformatf("fewer than %0d and %0d", MIN_BEHIND, MIN_UNTAKEN)));
    end
`endif

    $display("BENCH PASS %0d core cycles", core_cycle);
    $finish;
  end

  initial begin
    wait (core_cycle == RUN_LIMIT);
    fail("run limit reached");
  end

endmodule
