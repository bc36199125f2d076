diff --git a/tb/jdec_tb.sv b/tb/jdec_tb.sv
index 33c39a4..eb566a4 100644
--- a/tb/jdec_tb.sv
+++ b/tb/jdec_tb.sv
@@ -50,6 +50,7 @@ module jdec_tb;
   localparam logic [11:0] REG_LANE_BUSY0 = 12'h050;
   localparam logic [11:0] REG_FIRST_ERROR = 12'h060;
   localparam logic [11:0] REG_LAST_ERROR = 12'h064;
+  localparam logic [11:0] REG_FEATURES = 12'h080;
   localparam logic [11:0] REG_HUFF_CODE = 12'h400;
   localparam logic [11:0] REG_HUFF_SYMBOL = 12'h800;
 
@@ -58,6 +59,13 @@ module jdec_tb;
   localparam logic [31:0] VERSION_VALUE = 32'h0001_0001;
   localparam logic [31:0] ERROR_NUMBER_MASK = 32'h800F_FFFF;
 
+  // FEATURES reads 1 on the monochrome derivative. On the full block 0x080 is unlisted and reads 0.
+`ifdef JDEC_FULL_BLOCK
+  localparam logic [31:0] FEATURES_VALUE = 32'h0;
+`else
+  localparam logic [31:0] FEATURES_VALUE = 32'h1;
+`endif
+
   localparam int STATUS_BUSY = 0;
   localparam int STATUS_DONE = 1;
   localparam int STATUS_ERROR = 2;
@@ -88,6 +96,17 @@ module jdec_tb;
     12'h068, 12'h070, 12'h0E0, 12'h160, 12'h260, 12'h460, 12'h860,
     12'h074, 12'h0E4, 12'h164, 12'h264, 12'h464};
 
+  // unlisted or write-only addresses one address bit away from FEATURES
+  localparam int NEAR_FEATURES_COUNT = 9;
+  localparam logic [11:0] NEAR_FEATURES [NEAR_FEATURES_COUNT] = '{
+    12'h084, 12'h088, 12'h090, 12'h0A0, 12'h0C0, 12'h180, 12'h280, 12'h480, 12'h880};
+
+  // registers that START clears, which a refused START must leave
+  localparam int KEPT_COUNT = 10;
+  localparam logic [11:0] KEPT_ADDRESS [KEPT_COUNT] = '{REG_ERROR_FLAGS, REG_BLOCKS_OUT, REG_SCAN_CYCLES, REG_ERROR_BLOCKS,
+                                                       12'h050, 12'h054, 12'h058, 12'h05C, REG_FIRST_ERROR, REG_LAST_ERROR};
+  localparam int REFUSED_WAIT = 400;
+
   // clocks and resets
   real period_ns;
   logic core_clk;
@@ -141,7 +160,11 @@ module jdec_tb;
   assign s_axil_wvalid = data_valid && ctrl_rst_n;
   assign s_axil_arvalid = read_valid && ctrl_rst_n;
 
+`ifdef JDEC_FULL_BLOCK
   jdec dut (
+`else
+  jdec_mono dut (
+`endif
     .core_clk(core_clk),
     .ctrl_clk(ctrl_clk),
     .core_rst_n(core_rst_n),
@@ -1362,12 +1385,12 @@ module jdec_tb;
 
   // The first core reset hits a running scan whose last bridge write was START, so a replayed START would show. The
   // second is held long enough for accesses during it.
-  task automatic test_reset_core();
+  task automatic test_reset_core(input string name);
     logic [1:0] response;
     logic [31:0] data;
     bit completed;
     power_on(1'b0);
-    load_case("three_comp");
+    load_case(name);
     program_case(1'b1);
     start_scan(10, 10, 2'b01);
     wait_output(expect_count / 3);
@@ -1429,7 +1452,7 @@ module jdec_tb;
     finish_scan(1'b0);
     expect_error_blocks = 1'b0;
 
-    run_scan("three_comp", 15, 15, 2'b01);
+    run_scan(name, 15, 15, 2'b01);
   endtask
 
   // The first control reset is at the minimum length in mid-scan, after a CLEAR_DONE. The second spans the end of a
@@ -1559,7 +1582,7 @@ module jdec_tb;
     $display("%s reset sweep: %0d offsets, %0d writes cut off, %0d landed", kind, offsets, cut, landed);
   endtask
 
-  task automatic test_reset_both();
+  task automatic test_reset_both(input string name);
     logic [1:0] response;
     bit completed;
     int duration;
@@ -1568,7 +1591,7 @@ module jdec_tb;
     run_scan("ri0", 10, 10, 2'b01);
 
     // both resets in mid-scan
-    load_case("three_comp");
+    load_case(name);
     program_case(1'b1);
     start_scan(10, 10, 2'b01);
     wait_output(expect_count / 3);
@@ -1586,7 +1609,7 @@ module jdec_tb;
 
     reset_sweep(1'b0, duration + 2);
     reset_sweep(1'b1, duration + 2);
-    run_scan("three_comp", 10, 10, 2'b11);
+    run_scan(name, 10, 10, 2'b11);
   endtask
 
   task automatic test_error_report();
@@ -1705,6 +1728,434 @@ module jdec_tb;
     $display("core reset sweep: %0d of 6 resets took the error block's beat 15 in their first cycles", taken);
   endtask
 
+  // release 1.4
+  // FEATURES at every byte offset and after writes, and the addresses around it
+  task automatic check_features();
+    for (int offset = 0; offset < 4; offset++) begin
+      read_expect(REG_FEATURES + 12'(offset), 32'hFFFF_FFFF, FEATURES_VALUE, OKAY);
+    end
+    write_check(REG_FEATURES, ~FEATURES_VALUE, OKAY);
+    read_expect(REG_FEATURES, 32'hFFFF_FFFF, FEATURES_VALUE, OKAY);
+    write_check(REG_FEATURES, 32'h0, OKAY);
+    read_expect(REG_FEATURES, 32'hFFFF_FFFF, FEATURES_VALUE, OKAY);
+    for (int i = 0; i < NEAR_FEATURES_COUNT; i++) begin
+      read_expect(NEAR_FEATURES[i], 32'hFFFF_FFFF, 32'h0, OKAY);
+    end
+    read_expect(REG_VERSION, 32'hFFFF_FFFF, VERSION_VALUE, OKAY);
+  endtask
+
+  task automatic test_mono_features();
+    power_on(1'b0);
+    check_features();
+
+    // a long core reset, then a control reset with a read in the first cycle after it
+    #(DRIVE_DELAY);
+    core_rst_n = 1'b0;
+    reset_side_effects(1'b1, 1'b0);
+    repeat (16) @(posedge core_clk);
+    read_expect(REG_STATUS, 32'h18, 32'h10, OKAY);
+    read_expect(REG_FEATURES, 32'hFFFF_FFFF, FEATURES_VALUE, OKAY);
+    write_check(REG_FEATURES, ~FEATURES_VALUE, OKAY);
+    read_expect(REG_FEATURES, 32'hFFFF_FFFF, FEATURES_VALUE, OKAY);
+    @(posedge ctrl_clk);
+    #(DRIVE_DELAY);
+    core_rst_n = 1'b1;
+    repeat (100) @(posedge core_clk);
+    wait_ready();
+    pulse_reset(1'b0, 1'b1);
+    read_expect(REG_FEATURES, 32'hFFFF_FFFF, FEATURES_VALUE, OKAY);
+    check_features();
+    check_registers("after the FEATURES checks");
+    $display("FEATURES reads 0x%08h", FEATURES_VALUE);
+  endtask
+
+  // the register rules of three_comp on a monochrome scan, with FEATURES and the tables that are not resident
+  task automatic test_mono_registers();
+    power_on(1'b0);
+    check_features();
+    load_case("mono_huffman");
+    program_case(1'b1);
+    check_idle_registers();
+    add_hold(0, 2000);
+    start_scan(20, 25, 2'b11);
+    check_busy_registers();
+    write_check(REG_HUFF_CODE + 12'h040, 32'h0, SLVERR);
+    write_check(REG_HUFF_SYMBOL + 12'h100, 32'hFFFF_FFFF, SLVERR);
+    write_check(REG_HUFF_SYMBOL + 12'h3FC, 32'hFFFF_FFFF, SLVERR);
+    read_expect(REG_FEATURES, 32'hFFFF_FFFF, FEATURES_VALUE, OKAY);
+    read_expect(REG_STATUS, 32'h1, 32'h1, OKAY);
+    finish_scan(1'b1);
+  endtask
+
+  // The stream port must stay closed after a refused START, so nothing is offered to it.
+  task automatic refuse_start(input string when);
+    logic [31:0] kept [KEPT_COUNT];
+    logic [31:0] data;
+    logic [1:0] interrupt_enable;
+    for (int i = 0; i < KEPT_COUNT; i++) begin
+      read_check(KEPT_ADDRESS[i], kept[i]);
+    end
+    read_expect(REG_STATUS, 32'h1F, {27'h0, 2'b01, error_left, 2'b00}, OKAY);
+    write_check(REG_CONTROL, CONTROL_START, SLVERR);
+    read_expect(REG_STATUS, 32'h1F, {27'h0, 2'b01, error_left, 2'b00}, OKAY);
+    repeat (REFUSED_WAIT) @(posedge core_clk);
+    read_expect(REG_STATUS, 32'h1F, {27'h0, 2'b01, error_left, 2'b00}, OKAY);
+    for (int i = 0; i < KEPT_COUNT; i++) begin
+      read_check(KEPT_ADDRESS[i], data);
+      if (data != kept[i]) begin
+        fail($sformatf("%s: 0x%03h reads 0x%08h, 0x%08h before it", when, KEPT_ADDRESS[i], data, kept[i]));
+      end
+    end
+    interrupt_enable = shadow_value(REG_IRQ_ENABLE);
+    if (irq != (interrupt_enable[1] && error_left)) begin
+      fail($sformatf("%s: irq is %b", when, irq));
+    end
+    check_registers(when);
+  endtask
+
+  task automatic refuse_case(input string name);
+    load_case(name);
+    if (meta[10] != 32'h1) begin
+      fail("the case does not expect its START to be refused");
+    end
+    program_case(1'b1);
+    refuse_start({"after the refused START of ", name});
+  endtask
+
+  // A scan with error blocks comes first, so that a START which cleared anything would show. The cases of the
+  // sequence follow in order, because mono_table1_unused writes its components while SCAN_MODE still holds the
+  // two components of mono_table1_after.
+  task automatic test_mono_refused();
+    int refused;
+    power_on(1'b0);
+    run_scan("bad_code", 15, 15, 2'b11);
+
+    // each table bit of each component in use, with the other components on tables 0 and 2
+    refused = 0;
+    for (int component = 0; component < 3; component++) begin
+      for (int bit_index = 4; bit_index < 6; bit_index++) begin
+        write_check(REG_SCAN_MODE, {28'h0, 2'(component), 2'b00}, OKAY);
+        for (int other = 0; other < 3; other++) begin
+          write_check(REG_COMPONENT0 + 12'(4 * other), 32'h1, OKAY);
+        end
+        write_check(REG_COMPONENT0 + 12'(4 * component), 32'h1 | (32'h1 << bit_index), OKAY);
+        refuse_start($sformatf("after a START refused for bit %0d of COMPONENT%0d", bit_index, component));
+        refused = refused + 1;
+      end
+    end
+
+    refuse_case("mono_table1_before");
+    refuse_case("mono_table1_after");
+    run_scan("mono_table1_unused", 15, 15, 2'b11);
+
+    // Table 1 in COMPONENT2 above a two-component scan is not checked. The scan gets no data and is abandoned by a
+    // core reset.
+    write_check(REG_SCAN_MODE, 32'h4, OKAY);
+    write_check(REG_COMPONENT0, 32'h1, OKAY);
+    write_check(REG_COMPONENT1, 32'h1, OKAY);
+    write_check(REG_COMPONENT2, 32'h31, OKAY);
+    stream_port_closed = 1'b0;
+    write_check(REG_CONTROL, CONTROL_START, OKAY);
+    read_expect(REG_STATUS, 32'h1, 32'h1, OKAY);
+    pulse_reset(1'b1, 1'b0);
+    wait_ready();
+    check_registers("after the scan with table 1 above SCAN_MODE[3:2]");
+    $display("refused START: %0d register settings and 2 cases, then mono_table1_unused and a two-component START ran",
+             refused);
+  endtask
+
+  // After mono_tables13 every entry and word of tables 1 and 3 is written with other values, and the scan is
+  // played again without its table writes.
+  task automatic test_mono_tables();
+    power_on(1'b0);
+    run_scan("code_lengths", 15, 15, 2'b01);
+    run_scan("mono_tables13", 15, 15, 2'b01);
+    for (int t = 1; t < 4; t = t + 2) begin
+      for (int entry = 0; entry < 16; entry++) begin
+        write_check(REG_HUFF_CODE + 12'(64 * t + 4 * entry), 32'h0001_FFFF, OKAY);
+      end
+      for (int word = 0; word < 64; word++) begin
+        write_check(REG_HUFF_SYMBOL + 12'(256 * t + 4 * word), 32'h0F0F_0F0F, OKAY);
+      end
+    end
+    program_case(1'b0);
+    start_scan(15, 15, 2'b01);
+    finish_scan(1'b1);
+  endtask
+
+  // AC table 0 of the case moves up by the given number of symbols: every offset grows by it and the symbols are
+  // packed into words again from their new places, with a word more where the last one overflows. The table decodes
+  // the same.
+  task automatic shift_ac_table(input int shift);
+    logic [11:0] address;
+    logic [7:0] symbols [256];
+    int words;
+    int word;
+    int first_word;
+    int last_write;
+    for (int i = 0; i < 256; i++) begin
+      symbols[i] = 8'h00;
+    end
+    words = 0;
+    last_write = -1;
+    for (int i = 0; i < axil_count; i++) begin
+      address = axil_words[i][43:32];
+      if (address >= REG_HUFF_CODE + 12'h080 && address < REG_HUFF_CODE + 12'h0C0) begin
+        axil_words[i][31:24] = axil_words[i][31:24] + 8'(shift);
+      end else if (address >= REG_HUFF_SYMBOL + 12'h200 && address < REG_HUFF_SYMBOL + 12'h300) begin
+        if (address != REG_HUFF_SYMBOL + 12'h200 + 12'(4 * words) || 4 * words + 4 + shift > 256) begin
+          fail("AC table 0 of the case cannot be moved");
+        end
+        for (int b = 0; b < 4; b++) begin
+          symbols[4 * words + b + shift] = axil_words[i][8 * b +: 8];
+        end
+        words = words + 1;
+        last_write = i;
+      end
+    end
+
+    first_word = shift / 4;
+    if ((4 * words - 1 + shift) / 4 - first_word + 1 > words) begin
+      if (axil_count >= AXIL_DEPTH) begin
+        fail("the case is larger than the bench's arrays");
+      end
+      for (int i = axil_count; i > last_write + 1; i--) begin
+        axil_words[i] = axil_words[i - 1];
+      end
+      axil_words[last_write + 1][43:32] = REG_HUFF_SYMBOL + 12'h200;
+      axil_count = axil_count + 1;
+    end
+    word = first_word;
+    for (int i = 0; i < axil_count; i++) begin
+      address = axil_words[i][43:32];
+      if (address >= REG_HUFF_SYMBOL + 12'h200 && address < REG_HUFF_SYMBOL + 12'h300) begin
+        axil_words[i] = {REG_HUFF_SYMBOL + 12'h200 + 12'(4 * word), symbols[4 * word + 3], symbols[4 * word + 2],
+                         symbols[4 * word + 1], symbols[4 * word]};
+        word = word + 1;
+      end
+    end
+  endtask
+
+  // the case's configuration and DC table 0
+  task automatic program_dc_table();
+    logic [11:0] address;
+    for (int i = 0; i < axil_count; i++) begin
+      address = axil_words[i][43:32];
+      if (address < REG_HUFF_CODE + 12'h040 || (address >= REG_HUFF_SYMBOL && address < REG_HUFF_SYMBOL + 12'h100)) begin
+        write_check(address, axil_words[i][31:0], OKAY);
+      end
+    end
+    check_registers({"after programming ", case_name, " with DC table 0 alone"});
+  endtask
+
+  // The case's intervals are sent the given number of times in one scan, with the restart markers numbered on. Each
+  // interval starts from cleared statistics and predictions, so every copy gives the same blocks and busy cycles.
+  task automatic repeat_intervals(input int times);
+    logic [7:0] bytes [$];
+    logic [7:0] stream [$];
+    logic [39:0] beat;
+    int intervals;
+    int marker;
+    int index;
+    int restart_write;
+    int mcu_write;
+    if (flags_expected != 0 || times * stream_count + 1 > STREAM_DEPTH || times * expect_count > EXPECT_DEPTH) begin
+      fail("the case cannot be repeated");
+    end
+    for (int i = 0; i < stream_count; i++) begin
+      for (int b = 0; b < 4; b++) begin
+        if (stream_beats[i][32 + b]) begin
+          bytes.push_back(stream_beats[i][8 * b +: 8]);
+        end
+      end
+    end
+    if (bytes.size() < 2 || bytes[bytes.size() - 2] != 8'hFF || bytes[bytes.size() - 1] != 8'hD9) begin
+      fail("the case's stream does not end with EOI");
+    end
+    void'(bytes.pop_back());
+    void'(bytes.pop_back());
+
+    // only the last copy ends with EOI
+    intervals = 1;
+    marker = 0;
+    for (int copy = 0; copy < times; copy++) begin
+      index = 0;
+      while (index < bytes.size()) begin
+        stream.push_back(bytes[index]);
+        if (bytes[index] == 8'hFF && index + 1 < bytes.size() && bytes[index + 1][7:3] == 5'b11010) begin
+          stream.push_back({5'b11010, 3'(marker)});
+          marker = marker + 1;
+          intervals = intervals + 1;
+          index = index + 1;
+        end
+        index = index + 1;
+      end
+      stream.push_back(8'hFF);
+      if (copy < times - 1) begin
+        stream.push_back({5'b11010, 3'(marker)});
+        marker = marker + 1;
+        intervals = intervals + 1;
+      end else begin
+        stream.push_back(8'hD9);
+      end
+    end
+    if (intervals != times * interval_count) begin
+      fail("the case's stream does not hold one marker between intervals");
+    end
+    stream_count = (stream.size() + 3) / 4;
+    for (int i = 0; i < stream_count; i++) begin
+      beat = {3'b000, i == stream_count - 1, 36'h0};
+      for (int b = 0; b < 4 && 4 * i + b < stream.size(); b++) begin
+        beat[32 + b] = 1'b1;
+        beat[8 * b +: 8] = stream[4 * i + b];
+      end
+      stream_beats[i] = beat;
+    end
+
+    // as many MCUs more, all in whole intervals
+    restart_write = -1;
+    mcu_write = -1;
+    for (int i = 0; i < axil_count; i++) begin
+      if (axil_words[i][43:32] == REG_RESTART_INTERVAL) begin
+        restart_write = i;
+      end else if (axil_words[i][43:32] == REG_MCU_COUNT) begin
+        mcu_write = i;
+      end
+    end
+    if (restart_write < 0 || mcu_write < 0 || axil_words[restart_write][15:0] == 16'd0
+        || axil_words[mcu_write][19:0] % axil_words[restart_write][15:0] != 0) begin
+      fail("the case's last interval is not a whole one");
+    end
+    axil_words[mcu_write][19:0] = axil_words[mcu_write][19:0] * times;
+    for (int i = expect_count; i < times * expect_count; i++) begin
+      expect_beats[i] = expect_beats[i % expect_count];
+    end
+    expect_count = times * expect_count;
+    block_count = times * block_count;
+    busy_expected = times * busy_expected;
+    interval_count = times * interval_count;
+    count_error_blocks();
+  endtask
+
+  // A scan that is to reach every lane shows a fault of one lane only if that lane decoded part of it.
+  task automatic check_every_lane(input string what);
+    logic [31:0] data;
+    for (int lane = 0; lane < 4; lane++) begin
+      read_check(REG_LANE_BUSY0 + 12'(4 * lane), data);
+      if (data == 0) begin
+        fail($sformatf("lane %0d decoded nothing in %s", lane, what));
+      end
+    end
+  endtask
+
+  // After the arithmetic scan a scan without table writes ends every interval at its first symbol, and a scan that
+  // writes table 0 alone at its first AC code. AC table 0 of mono_d1_huffman moves up by 64 symbols, beyond the
+  // words that the arithmetic scan overwrites, so only the invalidation keeps it from decoding afterwards.
+  task automatic test_mono_reload();
+    power_on(1'b0);
+    load_case("mono_d1_huffman");
+    shift_ac_table(64);
+    program_case(1'b1);
+    start_scan(15, 15, 2'b01);
+    finish_scan(1'b1);
+    run_scan("mono_d1_arith", 15, 15, 2'b11);
+
+    // one symbol counted in each interval
+    load_case("mono_d1_huffman");
+    program_case(1'b0);
+    flags_expected = ERROR_CODE;
+    busy_expected = 2 * interval_count;
+    expect_error_blocks = 1'b1;
+    count_error_blocks();
+    start_scan(15, 15, 2'b10);
+    finish_scan(1'b1);
+
+    // Intervals that end at once keep going to lanes 0 and 1. The one-block intervals of ri1, sent without gaps,
+    // reach every lane.
+    load_case("ri1");
+    program_case(1'b0);
+    flags_expected = ERROR_CODE;
+    busy_expected = 2 * interval_count;
+    count_error_blocks();
+    start_scan(0, 0, 2'b10);
+    finish_scan(1'b1);
+    check_every_lane("ri1 without tables");
+
+    // the DC symbol and the first AC code counted in each interval
+    load_case("ri1");
+    program_dc_table();
+    flags_expected = ERROR_CODE;
+    busy_expected = 4 * interval_count;
+    count_error_blocks();
+    start_scan(0, 0, 2'b10);
+    finish_scan(1'b1);
+    check_every_lane("ri1 with DC table 0 alone");
+    expect_error_blocks = 1'b0;
+
+    run_scan("mono_d1_reload", 15, 15, 2'b10);
+    run_scan("mono_d1_full", 15, 15, 2'b01);
+    run_scan("mono_arith", 15, 15, 2'b01);
+    run_scan("mono_huffman", 15, 15, 2'b01);
+  endtask
+
+  // Every lane decodes EOB and ZRL from each byte of a symbol word, and resumes an arithmetic interval after it waited
+  // for a free slot.
+  task automatic test_mono_lanes();
+    power_on(1'b0);
+    for (int shift = 0; shift < 4; shift++) begin
+      load_case("code_lengths");
+      shift_ac_table(shift);
+      program_case(1'b1);
+      start_scan(15, 15, 2'b01);
+      finish_scan(1'b1);
+      check_every_lane($sformatf("code_lengths with AC table 0 moved by %0d symbols", shift));
+    end
+
+    // The top reorders 128 blocks, so a lane waits for a free slot only in a longer scan whose coefficient port is
+    // slower than the lanes. The QM decoder then holds a statistics read across the wait.
+    load_case("arith8");
+    repeat_intervals(4);
+    program_case(1'b1);
+    start_scan(20, 95, 2'b01);
+    finish_scan(1'b1);
+    check_every_lane("arith8 sent four times");
+  endtask
+
+  // Three components on tables 0 and 2, each with its own DC prediction, in intervals that reach every lane.
+  task automatic test_mono_three_comp();
+    power_on(1'b0);
+    run_scan("mono_three_comp", 15, 15, 2'b11);
+    check_every_lane("mono_three_comp");
+  endtask
+
+  // Each part runs from a power-on reset of its own. Both pins fall together a drive delay after a core edge and
+  // stay low until the part's power_on releases them, as at time zero.
+  task automatic next_part(input string part);
+    $display("part %s", part);
+    @(posedge core_clk);
+    #(DRIVE_DELAY);
+    core_rst_n = 1'b0;
+    ctrl_rst_n = 1'b0;
+  endtask
+
+  // mono_features, mono_registers, mono_refused, mono_tables, mono_reload, mono_lanes and mono_three_comp in one run
+  task automatic test_mono_function();
+    $display("part mono_features");
+    test_mono_features();
+    next_part("mono_registers");
+    test_mono_registers();
+    next_part("mono_refused");
+    test_mono_refused();
+    next_part("mono_tables");
+    test_mono_tables();
+    next_part("mono_reload");
+    test_mono_reload();
+    next_part("mono_lanes");
+    test_mono_lanes();
+    next_part("mono_three_comp");
+    test_mono_three_comp();
+  endtask
+
   initial begin
     core_cycle = 0;
     core_rst_n = 1'b0;
@@ -1774,7 +2225,7 @@ module jdec_tb;
     // The design's assertions are judged only once the power-on reset has acted, since the start state may be random.
     // A random start runs with both resets released until they are asserted together.
     $assertoff;
-    if (test_name == "reset_both") begin
+    if (test_name == "reset_both" || test_name == "mono_reset_both") begin
       core_rst_n = 1'b1;
       ctrl_rst_n = 1'b1;
     end
@@ -1818,10 +2269,20 @@ module jdec_tb;
       end
       "three_comp": test_three_comp();
       "slots_full": test_slots_full();
-      "reset_core": test_reset_core();
+      "reset_core": test_reset_core("three_comp");
       "reset_ctrl": test_reset_ctrl();
-      "reset_both": test_reset_both();
+      "reset_both": test_reset_both("three_comp");
       "error_report": test_error_report();
+      "mono_function": test_mono_function();
+      "mono_registers": test_mono_registers();
+      "mono_features": test_mono_features();
+      "mono_reset_core": test_reset_core("mono_huffman");
+      "mono_reset_both": test_reset_both("mono_huffman");
+      "mono_refused": test_mono_refused();
+      "mono_tables": test_mono_tables();
+      "mono_reload": test_mono_reload();
+      "mono_lanes": test_mono_lanes();
+      "mono_three_comp": test_mono_three_comp();
       default: fail("unknown test");
     endcase
     if (plan_count > 0) begin
