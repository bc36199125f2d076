--- a/rtl/top/jdec_core_regs.sv
+++ b/rtl/top/jdec_core_regs.sv
@@ -156,6 +156,19 @@
     end
   end
 
+  // extra mask
+  // The bit sits on the free-running clock with its own load, unlike the rest of SCAN_MODE, so that a spare
+  // flop of the base layout can take it in a metal-only revision.
+  logic extra_mask;
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      extra_mask <= 1'b0;
+    end else if (config_write & (access_address == SCAN_MODE)) begin
+      extra_mask <= access_wdata[4];
+    end
+  end
+
   assign cfg_arith = scan_mode[0];
   assign cfg_precision12 = scan_mode[1];
   assign cfg_components = scan_mode[3:2];
@@ -196,6 +209,7 @@
   logic [23:0] blocks_out;
   logic [5:0]  error_flags;
   logic [5:0]  error_set;
+  logic [5:0]  error_raise;
 
   // The stream and output levels of the previous scan clear on the edge that
   // raises scan_start, so they are ignored in that cycle.
@@ -203,6 +217,10 @@
   assign scan_ready = ~scan_busy & banks_ready;
   assign error_set = {err_extra, err_marker, err_truncated, err_restart, err_short, err_code};
 
+  // The mask keeps an EXTRA condition from raising STATUS.ERROR, and leaves the flag and the sticky
+  // error itself as they are.
+  assign error_raise = {err_extra & ~extra_mask, err_marker, err_truncated, err_restart, err_short, err_code};
+
   // The carry into the upper half comes from a flop, so the two halves of
   // the cycle count add in parallel.
   assign cycle_next = {cycle_high + {15'd0, low_full}, cycle_low + 16'd1};
@@ -227,7 +245,7 @@
       end else if (clear_done) begin
         scan_done <= 1'b0;
       end
-      if (|error_set) begin
+      if (|error_raise) begin
         scan_error <= 1'b1;
       end else if (clear_error) begin
         scan_error <= 1'b0;
@@ -372,7 +390,7 @@
 
   always_comb begin
     case (access_address)
-      SCAN_MODE: access_rdata = {28'd0, scan_mode};
+      SCAN_MODE: access_rdata = {27'd0, extra_mask, scan_mode};
       MCU_COUNT: access_rdata = {12'd0, cfg_mcu_count};
       RESTART_INTERVAL: access_rdata = {16'd0, cfg_restart};
       COMPONENT0: access_rdata = {26'd0, component0[4:3], 1'b0, component0[2:0]};
--- a/rtl/top/jdec_axil_regs.sv
+++ b/rtl/top/jdec_axil_regs.sv
@@ -230,7 +230,7 @@
       ID: local_rdata = 32'h4A444543;
       IRQ_ENABLE: local_rdata = {30'd0, irq_enable};
       STATUS: local_rdata = {27'd0, ctrl_sees_core_rst, ready_sample, error_sample, done_sample, busy_sample};
-      VERSION: local_rdata = 32'h00010001;
+      VERSION: local_rdata = 32'h00010002;
       default: local_rdata = 32'd0;
     endcase
   end
