`timescale 1ns / 1ps

module jdec_error_bits_tb;

  localparam int STREAM_DEPTH = 1 << 18;
  localparam int AXIL_IDLE_CYCLES = 0;
  localparam bit AXIL_SKEW = 1'b0;

  `include "jdec_bench.svh"

  localparam int REGION_DEPTH = 16;
  localparam int HOLD_DEPTH = 32;
  localparam int SCAN_DEPTH = 8;
  localparam int STATUS_TIMEOUT = 4000;

  localparam logic [31:0] ID_VALUE = 32'h4A44_4543;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0001;
  localparam logic [31:0] NUMBER_MASK = 32'h800F_FFFF;
  localparam logic [19:0] ALL_BITS = 20'hF_FFFF;

  // scan files
  string scan_folder;
  string scan_name;
  logic [63:0] region_words [REGION_DEPTH];
  logic [31:0] hold_blocks [HOLD_DEPTH];
  int block_count;
  logic [31:0] busy_expected;
  logic [31:0] flags_expected;
  int region_count;
  int hold_count;
  int region_first [REGION_DEPTH];
  int region_last [REGION_DEPTH];

  // bits read as 1 and as 0, the error numbers only with VALID set
  logic [19:0] count_ones;
  logic [19:0] count_zeros;
  logic [19:0] first_ones;
  logic [19:0] first_zeros;
  logic [19:0] last_ones;
  logic [19:0] last_zeros;
  int held_reads;
  int sampled_reads;

  // stream driver
  int stream_gap;
  logic [31:0] stream_random;
  longint first_beat_cycle;

  // output monitor
  bit output_armed;
  int output_count;
  int output_blocks;
  int error_blocks_seen;
  int ready_gap;
  logic [31:0] ready_random;
  bit offer_pending;
  logic [67:0] offer_beat;
  bit hold_armed;
  int hold_beat;
  longint last_beat_cycle;

  // sampler
  bit sampling;

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (scan %s, core cycle %0d, %0d beats out)", reason, scan_name, core_cycle, output_count);
    $finish;
  endtask

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // stream driver
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s_axis_tvalid <= 1'b0;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        if (stream_taken == 0) begin
          first_beat_cycle = core_cycle;
        end
        stream_taken = stream_taken + 1;
      end
      if (!s_axis_tvalid || s_axis_tready) begin
        stream_random = xorshift(stream_random);
        if (stream_enable && stream_sent < stream_count && stream_random % 100 >= stream_gap) begin
          s_axis_tdata <= stream_beats[stream_sent][31:0];
          s_axis_tkeep <= stream_beats[stream_sent][35:32];
          s_axis_tlast <= stream_beats[stream_sent][36];
          s_axis_tvalid <= 1'b1;
          stream_sent = stream_sent + 1;
        end else begin
          s_axis_tdata <= stream_random;
          s_axis_tkeep <= stream_random[7:4];
          s_axis_tlast <= stream_random[8];
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  // error blocks of the scan
  function automatic bit is_error_block(input int block);
    for (int r = 0; r < region_count; r++) begin
      if (block >= region_first[r] && block <= region_last[r]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int count_after(input int blocks);
    int count;
    int end_block;
    count = 0;
    for (int r = 0; r < region_count; r++) begin
      end_block = blocks < region_last[r] + 1 ? blocks : region_last[r] + 1;
      if (end_block > region_first[r]) begin
        count = count + end_block - region_first[r];
      end
    end
    return count;
  endfunction

  function automatic logic [31:0] error_number(input int block);
    return block < 0 ? 32'h0 : {1'b1, 11'h0, 20'(block)};
  endfunction

  function automatic logic [31:0] first_after(input int blocks);
    return error_number(region_count > 0 && blocks > region_first[0] ? region_first[0] : -1);
  endfunction

  function automatic logic [31:0] last_after(input int blocks);
    for (int r = region_count - 1; r >= 0; r--) begin
      if (blocks > region_first[r]) begin
        return error_number(blocks - 1 < region_last[r] ? blocks - 1 : region_last[r]);
      end
    end
    return 32'h0;
  endfunction

  // coefficient port
  always @(posedge core_clk) begin
    logic [67:0] beat;
    logic [67:0] expected;
    int block;
    beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (output_armed) begin
      if (offer_pending && (!m_axis_tvalid || beat != offer_beat)) begin
        fail($sformatf("the m_axis beat %h changed or was withdrawn before it was taken", offer_beat));
      end
      if (m_axis_tvalid && output_count >= 16 * block_count) begin
        fail("m_axis_tvalid is high after the scan's last beat");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        block = output_count / 16;
        expected = {is_error_block(block), 2'b00, output_count % 16 == 15, 64'h0};
        if (beat != expected) begin
          fail($sformatf("beat %0d of block %0d: tuser %h tlast %b data %h, expected tuser %h tlast %b and no coefficient",
                         output_count % 16, block, beat[67:65], beat[64], beat[63:0], expected[67:65], expected[64]));
        end
        if (m_axis_tlast) begin
          output_blocks = output_blocks + 1;
          error_blocks_seen = error_blocks_seen + int'(m_axis_tuser[2]);
        end
        output_count = output_count + 1;
        last_beat_cycle = core_cycle;
      end
      offer_pending = m_axis_tvalid && !m_axis_tready;
      offer_beat = beat;
    end else if (m_axis_tvalid) begin
      fail("m_axis_tvalid is high with no scan running");
    end

    // the output is held before a chosen beat until the reads there are done
    ready_random = xorshift(ready_random);
    m_axis_tready <= !(hold_armed && output_count == hold_beat) && ready_random % 100 >= ready_gap;
  end

  task automatic read_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    read_check(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] status;
    for (int i = 0; i < STATUS_TIMEOUT; i++) begin
      read_check(REG_STATUS, status);
      if ((status & mask) == expected) begin
        return;
      end
    end
    fail($sformatf("STATUS stayed 0x%02h while waiting for %s", status, what));
  endtask

  // bits seen
  function automatic void note_report(input logic [31:0] count, input logic [31:0] first, input logic [31:0] last);
    count_ones = count_ones | count[19:0];
    count_zeros = count_zeros | ~count[19:0];
    if (first[31]) begin
      first_ones = first_ones | first[19:0];
      first_zeros = first_zeros | ~first[19:0];
    end
    if (last[31]) begin
      last_ones = last_ones | last[19:0];
      last_zeros = last_zeros | ~last[19:0];
    end
  endfunction

  // exact report after a number of blocks, while the output is held or after the scan
  task automatic check_report(input int blocks, input string when);
    logic [31:0] count;
    logic [31:0] first;
    logic [31:0] last;
    read_expect(REG_BLOCKS_OUT, 32'hFFFF_FFFF, blocks);
    read_check(REG_ERROR_BLOCKS, count);
    read_check(REG_FIRST_ERROR, first);
    read_check(REG_LAST_ERROR, last);
    if (count != count_after(blocks)) begin
      fail($sformatf("%s: ERROR_BLOCKS reads 0x%08h, expected 0x%08h after %0d blocks", when, count, count_after(blocks),
                     blocks));
    end
    if ((first & NUMBER_MASK) != first_after(blocks)) begin
      fail($sformatf("%s: FIRST_ERROR reads 0x%08h, expected 0x%08h after %0d blocks", when, first, first_after(blocks),
                     blocks));
    end
    if ((last & NUMBER_MASK) != last_after(blocks)) begin
      fail($sformatf("%s: LAST_ERROR reads 0x%08h, expected 0x%08h after %0d blocks", when, last, last_after(blocks),
                     blocks));
    end
    note_report(count, first, last);
    held_reads = held_reads + 1;
    $display("%s after %0d blocks: ERROR_BLOCKS 0x%05h FIRST_ERROR 0x%08h LAST_ERROR 0x%08h", scan_name, blocks, count,
             first, last);
  endtask

  // a sample must match the scan after some number of blocks between the two reads of BLOCKS_OUT around it
  task automatic sample_report();
    logic [31:0] data;
    logic [31:0] count;
    logic [31:0] first;
    logic [31:0] last;
    int earlier;
    int later;
    bit count_seen;
    bit first_seen;
    bit last_seen;
    read_check(REG_BLOCKS_OUT, data);
    earlier = int'(data);
    read_check(REG_ERROR_BLOCKS, count);
    read_check(REG_FIRST_ERROR, first);
    read_check(REG_LAST_ERROR, last);
    read_check(REG_BLOCKS_OUT, data);
    later = int'(data);
    if (earlier > later || later > block_count || later > output_blocks) begin
      fail($sformatf("BLOCKS_OUT reads %0d and then %0d with %0d of %0d blocks sent", earlier, later, output_blocks,
                     block_count));
    end
    count_seen = 1'b0;
    first_seen = 1'b0;
    last_seen = 1'b0;
    for (int blocks = earlier; blocks <= later; blocks++) begin
      count_seen = count_seen || count == count_after(blocks);
      first_seen = first_seen || (first & NUMBER_MASK) == first_after(blocks);
      last_seen = last_seen || (last & NUMBER_MASK) == last_after(blocks);
    end
    if (!count_seen) begin
      fail($sformatf("sampled: ERROR_BLOCKS reads 0x%08h, expected 0x%08h to 0x%08h between %0d and %0d blocks", count,
                     count_after(earlier), count_after(later), earlier, later));
    end
    if (!first_seen) begin
      fail($sformatf("sampled: FIRST_ERROR reads 0x%08h, expected 0x%08h to 0x%08h between %0d and %0d blocks", first,
                     first_after(earlier), first_after(later), earlier, later));
    end
    if (!last_seen) begin
      fail($sformatf("sampled: LAST_ERROR reads 0x%08h, expected 0x%08h to 0x%08h between %0d and %0d blocks", last,
                     last_after(earlier), last_after(later), earlier, later));
    end
    note_report(count, first, last);
    sampled_reads = sampled_reads + 1;
  endtask

  // the sampler runs until the output reaches the beat, or until the scan is over
  task automatic poll_until(input int beats);
    bit reached;
    int idle;
    int seen_output;
    int seen_stream;
    reached = 1'b0;
    fork
      begin
        idle = 0;
        seen_output = output_count;
        seen_stream = stream_taken;
        while (output_count < beats || (beats >= 16 * block_count && stream_taken < stream_count)) begin
          @(posedge core_clk);
          idle = (output_count != seen_output || stream_taken != seen_stream) ? 0 : idle + 1;
          seen_output = output_count;
          seen_stream = stream_taken;
          if (idle > STALL_LIMIT) begin
            fail($sformatf("no progress for %0d core cycles: %0d of %0d stream beats in", STALL_LIMIT, stream_taken,
                           stream_count));
          end
        end
        reached = 1'b1;
      end
      while (!reached && sampling) begin
        sample_report();
      end
    join
  endtask

  task automatic load_scan(input string name);
    string folder;
    scan_name = name;
    folder = {scan_folder, "/", name, "/"};
    read_meta(folder, "scan");
    block_count = meta[2];
    busy_expected = meta[3];
    flags_expected = meta[4];
    region_count = meta[5];
    hold_count = meta[6];
    if (axil_count > AXIL_DEPTH || stream_count > STREAM_DEPTH || region_count > REGION_DEPTH || hold_count > HOLD_DEPTH) begin
      fail("the scan is larger than the bench's arrays");
    end
    $readmemh({folder, "axil.mem"}, axil_words);
    $readmemh({folder, "stream.mem"}, stream_beats, 0, stream_count - 1);
    if (region_count > 0) begin
      $readmemh({folder, "regions.mem"}, region_words, 0, region_count - 1);
    end
    if (hold_count > 0) begin
      $readmemh({folder, "holds.mem"}, hold_blocks, 0, hold_count - 1);
    end
    for (int r = 0; r < region_count; r++) begin
      region_first[r] = int'(region_words[r][63:32]);
      region_last[r] = int'(region_words[r][31:0]);
    end
  endtask

  task automatic run_scan();
    logic [31:0] data;
    logic [31:0] busy_sum;
    longint cycles;

    // program and start
    write_registers();
    read_expect(REG_MCU_COUNT, 32'hF_FFFF, block_count);
    read_expect(REG_STATUS, 32'h1F, 32'h08);
    stream_sent = 0;
    stream_taken = 0;
    output_count = 0;
    output_blocks = 0;
    error_blocks_seen = 0;
    offer_pending = 1'b0;
    hold_armed = 1'b0;
    output_armed = 1'b1;
    stream_enable = 1'b1;
    write_check(REG_CONTROL, CONTROL_START);

    // held reads
    for (int h = 0; h < hold_count; h++) begin
      hold_beat = 16 * int'(hold_blocks[h]);
      hold_armed = 1'b1;
      poll_until(hold_beat);
      repeat (4) @(posedge core_clk);
      if (output_count != hold_beat) begin
        fail($sformatf("the output is not held at beat %0d", hold_beat));
      end
      check_report(hold_beat / 16, "held");
      if (output_count != hold_beat) begin
        fail($sformatf("the hold at beat %0d ended before the reads", hold_beat));
      end
      hold_armed = 1'b0;
    end
    poll_until(16 * block_count);

    // end of the scan
    cycles = last_beat_cycle - first_beat_cycle;
    if (output_blocks != block_count) begin
      fail($sformatf("%0d blocks ended with tlast, expected %0d", output_blocks, block_count));
    end
    wait_status(32'h3, 32'h2, "DONE");
    read_expect(REG_STATUS, 32'h1F, {28'h0, 1'b1, flags_expected != 0, 2'b10});
    stream_enable = 1'b0;
    read_expect(REG_ERROR_FLAGS, 32'h3F, flags_expected);
    check_report(block_count, "after the scan");
    read_check(REG_SCAN_CYCLES, data);
    if (longint'(data) < cycles - 1 || longint'(data) > cycles + 1) begin
      fail($sformatf("SCAN_CYCLES reads %0d, the bench counted %0d", data, cycles));
    end
    busy_sum = 0;
    for (int lane = 0; lane < 4; lane++) begin
      read_check(REG_LANE_BUSY0 + 12'(4 * lane), data);
      busy_sum = busy_sum + data;
    end
    if (busy_sum != busy_expected) begin
      fail($sformatf("the lanes' busy counters add up to %0d, the model counts %0d", busy_sum, busy_expected));
    end

    // the report stays after DONE and ERROR are cleared
    write_check(REG_CONTROL, CONTROL_CLEAR_DONE | CONTROL_CLEAR_ERROR);
    read_expect(REG_STATUS, 32'h1F, 32'h08);
    read_expect(REG_ERROR_FLAGS, 32'h3F, 32'h0);
    check_report(block_count, "after CLEAR_DONE and CLEAR_ERROR");
    output_armed = 1'b0;
    $display("scan %s: %0d blocks, %0d error blocks on tuser, ERROR_FLAGS 0x%02h, %0d cycles, busy %0d", scan_name,
             block_count, error_blocks_seen, flags_expected, cycles, busy_sum);
  endtask

  task automatic check_bits(input string name, input logic [19:0] ones, input logic [19:0] zeros);
    $display("bits of %s read as 1: 0x%05h, as 0: 0x%05h", name, ones, zeros);
    if (ones != ALL_BITS || zeros != ALL_BITS) begin
      fail($sformatf("bits 19:0 of %s were not all read both as 1 and as 0", name));
    end
  endtask

  initial begin
    int file;
    int names;
    string name;
    string scans [SCAN_DEPTH];
    stream_enable = 1'b0;
    stream_sent = 0;
    stream_taken = 0;
    stream_count = 0;
    output_armed = 1'b0;
    output_count = 0;
    block_count = 0;
    region_count = 0;
    hold_armed = 1'b0;
    hold_beat = 0;
    offer_pending = 1'b0;
    count_ones = '0;
    count_zeros = '0;
    first_ones = '0;
    first_zeros = '0;
    last_ones = '0;
    last_zeros = '0;
    held_reads = 0;
    sampled_reads = 0;
    scan_name = "none";
    if (!$value$plusargs("scans=%s", scan_folder)) begin
      fail("no +scans=FOLDER given");
    end
    if (!$value$plusargs("input_gap=%d", stream_gap)) begin
      stream_gap = 20;
    end
    if (!$value$plusargs("output_gap=%d", ready_gap)) begin
      ready_gap = 0;
    end
    sampling = !$test$plusargs("no_sampling");
    stream_random = xorshift(32'h1357_9BDF);
    ready_random = xorshift(32'h2468_ACE0);

    // scan names, one a line
    file = $fopen({scan_folder, "/scans.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("%s/scans.txt is missing", scan_folder));
    end
    names = 0;
    while (names < SCAN_DEPTH && $fscanf(file, "%s\n", name) == 1) begin
      scans[names] = name;
      names = names + 1;
    end
    $fclose(file);
    if (names == 0) begin
      fail("no scan is listed");
    end

    // the design's assertions are judged only once the power-on reset has acted
    $assertoff;
    release_resets();
    wait_status(32'h1F, 32'h08, "READY after reset");
    $asserton;
    read_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    read_expect(REG_VERSION, 32'hFFFF_FFFF, VERSION_VALUE);
    read_expect(REG_ERROR_BLOCKS, 32'hFFFF_FFFF, 32'h0);
    read_expect(REG_FIRST_ERROR, NUMBER_MASK, 32'h0);
    read_expect(REG_LAST_ERROR, NUMBER_MASK, 32'h0);
    write_check(REG_IRQ_ENABLE, 32'h0);

    for (int s = 0; s < names; s++) begin
      load_scan(scans[s]);
      run_scan();
    end
    if (irq) begin
      fail("irq is high with IRQ_ENABLE 0");
    end

    $display("%0d held and %0d sampled reads of the error report", held_reads, sampled_reads);
    check_bits("ERROR_BLOCKS", count_ones, count_zeros);
    check_bits("FIRST_ERROR", first_ones, first_zeros);
    check_bits("LAST_ERROR", last_ones, last_zeros);
    $display("BENCH PASS");
    $finish;
  end

endmodule
