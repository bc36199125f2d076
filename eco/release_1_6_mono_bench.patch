--- a/tb/jdec_tb.sv
+++ b/tb/jdec_tb.sv
@@ -78,6 +78,7 @@
   localparam logic [31:0] CONTROL_SNAPSHOT = 32'h8;
 
   localparam logic [31:0] ERROR_CODE = 32'h1;
+  localparam logic [31:0] ERROR_SHORT = 32'h2;
 
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
@@ -2071,20 +2072,21 @@
     finish_scan(1'b1);
 
     // Intervals that end at once keep going to lanes 0 and 1. The one-block intervals of ri1, sent without gaps,
-    // reach every lane.
+    // reach every lane. Each holds a single byte, so the code that matches no entry runs past its data and the
+    // interval ends in SHORT.
     load_case("ri1");
     program_case(1'b0);
-    flags_expected = ERROR_CODE;
+    flags_expected = ERROR_SHORT;
     busy_expected = 2 * interval_count;
     count_error_blocks();
     start_scan(0, 0, 2'b10);
     finish_scan(1'b1);
     check_every_lane("ri1 without tables");
 
-    // the DC symbol and the first AC code counted in each interval
+    // the DC symbol and the first AC code counted in each interval, which again runs past the data
     load_case("ri1");
     program_dc_table();
-    flags_expected = ERROR_CODE;
+    flags_expected = ERROR_SHORT;
     busy_expected = 4 * interval_count;
     count_error_blocks();
     start_scan(0, 0, 2'b10);
@@ -2156,6 +2158,32 @@
     test_mono_three_comp();
   endtask
 
+  // release 1.6
+  // ERROR is cleared after each scan, so that the flag of the next scan alone must raise it again.
+  task automatic play_short(input string name, input int gap, input logic [1:0] interrupt_enable);
+    run_scan(name, gap, gap, interrupt_enable);
+    write_check(REG_CONTROL, CONTROL_CLEAR_ERROR, OKAY);
+    read_expect(REG_STATUS, 32'h1F, 32'h08, OKAY);
+    read_expect(REG_ERROR_FLAGS, 32'h3F, 32'h0, OKAY);
+    wait_irq(1'b0, "after CLEAR_ERROR");
+    error_left = 1'b0;
+  endtask
+
+  // Huffman intervals that end inside a symbol: bits left that match no code give SHORT, as do codes and magnitudes
+  // cut off by the end, and a code that matches nothing within 16 bits of data gives CODE.
+  task automatic test_huff_short();
+    power_on(1'b0);
+    play_short("r16_empty_first", 0, 2'b10);
+    play_short("r16_left_none", 15, 2'b11);
+    play_short("r16_left_1", 15, 2'b10);
+    play_short("r16_left_11", 15, 2'b10);
+    play_short("r16_left_0", 15, 2'b01);
+    play_short("r16_left_10", 15, 2'b10);
+    play_short("r16_magnitude", 15, 2'b10);
+    play_short("r16_code_16", 15, 2'b11);
+    play_short("r16_short_15", 0, 2'b10);
+  endtask
+
   initial begin
     core_cycle = 0;
     core_rst_n = 1'b0;
@@ -2283,6 +2311,7 @@
       "mono_reload": test_mono_reload();
       "mono_lanes": test_mono_lanes();
       "mono_three_comp": test_mono_three_comp();
+      "huff_short": test_huff_short();
       default: fail("unknown test");
     endcase
     if (plan_count > 0) begin
