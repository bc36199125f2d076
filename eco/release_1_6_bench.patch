--- a/tb/jdec_tb.sv
+++ b/tb/jdec_tb.sv
@@ -1971,6 +1971,38 @@
     test_r15_version();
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
+  task automatic test_r16_function();
+    test_r15_function();
+    next_part("huff_short");
+    test_huff_short();
+  endtask
+
   initial begin
     core_cycle = 0;
     core_rst_n = 1'b0;
@@ -2096,6 +2128,8 @@
       "r15_reset_ctrl": test_r15_reset_ctrl();
       "r15_reset_core": test_r15_reset_core();
       "r15_version": test_r15_version();
+      "r16_function": test_r16_function();
+      "huff_short": test_huff_short();
       default: fail("unknown test");
     endcase
     if (plan_count > 0) begin
