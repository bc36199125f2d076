diff --git a/rtl/common/jdec_sram_1p_256x32.sv b/rtl/common/jdec_sram_1p_256x32.sv
new file mode 100644
index 0000000..68359a6
--- /dev/null
+++ b/rtl/common/jdec_sram_1p_256x32.sv
@@ -0,0 +1,32 @@
+module jdec_sram_1p_256x32 (
+  input  logic        clk,
+  input  logic        en,
+  input  logic        we,
+  input  logic [7:0]  addr,
+  input  logic [31:0] wdata,
+  input  logic [31:0] wmask,
+  output logic [31:0] rdata
+);
+
+  // read only when not writing, so rdata holds its last read across a write
+  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
+    .A_CLK       (clk),
+    .A_MEN       (en),
+    .A_WEN       (we),
+    .A_REN       (~we),
+    .A_ADDR      (addr),
+    .A_DIN       (wdata),
+    .A_DLY       (1'b1),
+    .A_DOUT      (rdata),
+    .A_BM        (wmask),
+    .A_BIST_CLK  (1'b0),
+    .A_BIST_EN   (1'b0),
+    .A_BIST_MEN  (1'b0),
+    .A_BIST_WEN  (1'b0),
+    .A_BIST_REN  (1'b0),
+    .A_BIST_ADDR (8'd0),
+    .A_BIST_DIN  (32'd0),
+    .A_BIST_BM   (32'd0)
+  );
+
+endmodule
diff --git a/rtl/lane/jdec_huff_decoder.sv b/rtl/lane/jdec_huff_decoder.sv
index 0320471..7a1fa39 100644
--- a/rtl/lane/jdec_huff_decoder.sv
+++ b/rtl/lane/jdec_huff_decoder.sv
@@ -41,6 +41,7 @@ module jdec_huff_decoder #(
   // decision tables
   logic             table_clk;
   logic             table_write;
+  logic             table_clear;
   logic [1:0]       write_table;
   logic [3:0]       write_length;
 
@@ -49,12 +50,16 @@ module jdec_huff_decoder #(
   logic [7:0]       offset [BANKS][16];
 
   assign table_write = cfg_we && (cfg_addr[9:6] == 4'b0100);
+
+  // The top passes an accepted arithmetic START on as a write to CONTROL. The statistics overwrite the
+  // symbols of both resident tables, so their decision entries become invalid.
+  assign table_clear = (HUFF_TABLES == 2) && cfg_we && (cfg_addr == 10'h004) && cfg_arith;
   assign write_table = cfg_addr[5:4];
   assign write_length = cfg_addr[3:0];
 
   jdec_clock_gate u_table_clock_gate (
     .clk         (clk),
-    .enable      (table_write),
+    .enable      (table_write || table_clear),
     .test_enable (scan_en),
     .gated_clk   (table_clk)
   );
@@ -90,6 +95,8 @@ module jdec_huff_decoder #(
           present_q <= cfg_wdata[16];
           limit_q <= code_limit;
           offset_q <= cfg_wdata[31:24];
+        end else if (table_clear) begin
+          present_q <= 1'b0;
         end
       end
 
diff --git a/rtl/lane/jdec_lane_cfg.sv b/rtl/lane/jdec_lane_cfg.sv
index 1a60b1c..03d54a8 100644
--- a/rtl/lane/jdec_lane_cfg.sv
+++ b/rtl/lane/jdec_lane_cfg.sv
@@ -146,11 +146,24 @@ module jdec_lane_cfg #(
 
   assign cfg_request = first_pending || second_pending;
 
+  // With two tables the symbols of table t sit at word 128 (t / 2) + i / 2, and the statistics keep the first
+  // 160 words, so an arithmetic scan overwrites tables 0 and 2.
+  logic [8:0] symbol_word;
+  logic [8:0] huff_word;
+
+  if (HUFF_TABLES == 2) begin : g_two_tables
+    assign symbol_word = {1'b0, symbol_address[7], symbol_address[5:0], second_pending};
+    assign huff_word = {1'b0, huff_tab_addr[8], huff_tab_addr[6:0]};
+  end else begin : g_four_tables
+    assign symbol_word = {symbol_address, second_pending};
+    assign huff_word = huff_tab_addr;
+  end
+
   always_comb begin
     if (cfg_request) begin
       tab_en = 1'b1;
       tab_we = 1'b1;
-      tab_addr = {symbol_address, second_pending};
+      tab_addr = symbol_word;
       tab_wdata = second_pending ? second_word : first_word;
       tab_wmask = '1;
     end else if (cfg_arith) begin
@@ -162,13 +175,14 @@ module jdec_lane_cfg #(
     end else begin
       tab_en = huff_tab_en;
       tab_we = huff_tab_we;
-      tab_addr = huff_tab_addr;
+      tab_addr = huff_word;
       tab_wdata = huff_tab_wdata;
       tab_wmask = huff_tab_wmask;
     end
   end
 
   // the bridge spaces configuration writes further apart than the two table ram writes
+  statistics_below_256: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(cfg_arith && qm_tab_en) || qm_tab_addr < 9'd160);
   symbol_writes_spaced: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !symbol_write || !first_pending);
 
 endmodule
diff --git a/rtl/lane/jdec_lane.sv b/rtl/lane/jdec_lane_mono.sv
similarity index 99%
rename from rtl/lane/jdec_lane.sv
rename to rtl/lane/jdec_lane_mono.sv
index c7736a6..344e6d5 100644
--- a/rtl/lane/jdec_lane.sv
+++ b/rtl/lane/jdec_lane_mono.sv
@@ -1,5 +1,5 @@
-module jdec_lane #(
-  parameter int HUFF_TABLES = 4
+module jdec_lane_mono #(
+  parameter int HUFF_TABLES = 2
 ) (
   input  logic        core_clk,
   input  logic        core_rst_n,
@@ -164,11 +164,11 @@ module jdec_lane #(
     .tab_wmask          (tab_wmask)
   );
 
-  jdec_sram_1p_512x32 u_table_ram (
+  jdec_sram_1p_256x32 u_table_ram (
     .clk   (clk),
     .en    (tab_en),
     .we    (tab_we),
-    .addr  (tab_addr),
+    .addr  (tab_addr[7:0]),
     .wdata (tab_wdata),
     .wmask (tab_wmask),
     .rdata (tab_rdata)
diff --git a/rtl/top/jdec_axil_regs.sv b/rtl/top/jdec_axil_regs.sv
index 6833ac0..0dc26bb 100644
--- a/rtl/top/jdec_axil_regs.sv
+++ b/rtl/top/jdec_axil_regs.sv
@@ -45,6 +45,7 @@ module jdec_axil_regs (
   localparam logic [9:0] IRQ_ENABLE = 10'h001;
   localparam logic [9:0] STATUS = 10'h002;
   localparam logic [9:0] VERSION = 10'h003;
+  localparam logic [9:0] FEATURES = 10'h020;
 
   // address and data capture
 
@@ -231,6 +232,7 @@ module jdec_axil_regs (
       IRQ_ENABLE: local_rdata = {30'd0, irq_enable};
       STATUS: local_rdata = {27'd0, ctrl_sees_core_rst, ready_sample, error_sample, done_sample, busy_sample};
       VERSION: local_rdata = 32'h00010001;
+      FEATURES: local_rdata = 32'h00000001;
       default: local_rdata = 32'd0;
     endcase
   end
diff --git a/rtl/top/jdec_core_regs.sv b/rtl/top/jdec_core_regs.sv
index dddf4f0..ed1f134 100644
--- a/rtl/top/jdec_core_regs.sv
+++ b/rtl/top/jdec_core_regs.sv
@@ -80,6 +80,7 @@ module jdec_core_regs (
   logic control_write;
   logic start_request;
   logic start_accepted;
+  logic table_refused;
   logic clear_done;
   logic clear_error;
   logic snapshot_request;
@@ -104,7 +105,7 @@ module jdec_core_regs (
   assign config_write = access_valid & access_write & config_target & ~scan_busy;
   assign control_write = access_valid & access_write & (access_address == CONTROL);
   assign start_request = control_write & access_wdata[0];
-  assign start_accepted = start_request & ~scan_busy & banks_ready;
+  assign start_accepted = start_request & ~scan_busy & banks_ready & ~table_refused;
   assign clear_done = control_write & access_wdata[1];
   assign clear_error = control_write & access_wdata[2];
   assign snapshot_request = (control_write & access_wdata[3]) | scan_end;
@@ -157,6 +158,14 @@ module jdec_core_regs (
   end
 
   assign cfg_arith = scan_mode[0];
+
+  // resident tables
+  // Only DC table 0 and AC table 0 are resident, so a Huffman START whose components in use select table 1
+  // of either kind is refused. The check waits for START because arithmetic scans use the same bits for
+  // their conditioning tables, and the mode may be written after the components.
+  assign table_refused = ~scan_mode[0] & ((component0[4:3] != 2'd0) | ((scan_mode[3:2] != 2'd0) & (component1[4:3] != 2'd0))
+                         | (scan_mode[3] & (component2[4:3] != 2'd0)));
+
   assign cfg_precision12 = scan_mode[1];
   assign cfg_components = scan_mode[3:2];
   assign cfg_comp_blocks0 = component0[2:0];
@@ -164,12 +173,16 @@ module jdec_core_regs (
   assign cfg_comp_blocks2 = component2[2:0];
 
   // lane write bus
+  // An accepted arithmetic START goes to the lanes as a write to CONTROL, which invalidates their tables.
+  logic arith_start;
+
+  assign arith_start = start_accepted & scan_mode[0];
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       cfg_we <= 1'b0;
     end else begin
-      cfg_we <= config_write;
+      cfg_we <= config_write | arith_start;
     end
   end
 
@@ -178,7 +191,7 @@ module jdec_core_regs (
       cfg_addr <= 10'd0;
       cfg_wdata <= 32'd0;
     end else begin
-      if (config_write) begin
+      if (config_write | arith_start) begin
         cfg_addr <= access_address;
         cfg_wdata <= access_wdata;
       end
diff --git a/rtl/top/jdec.sv b/rtl/top/jdec_mono.sv
similarity index 99%
rename from rtl/top/jdec.sv
rename to rtl/top/jdec_mono.sv
index 678e78e..3793e38 100644
--- a/rtl/top/jdec.sv
+++ b/rtl/top/jdec_mono.sv
@@ -1,4 +1,4 @@
-module jdec (
+module jdec_mono (
   input  logic        core_clk,
   input  logic        ctrl_clk,
   input  logic        core_rst_n,
@@ -653,7 +653,7 @@ module jdec (
   );
 
   // the lanes' scan ports are joined into the chains in the layout
-  jdec_lane u_lane0 (
+  jdec_lane_mono u_lane0 (
     .core_clk        (core_clk),
     .core_rst_n      (core_rst_int_n),
     .scan_en         (scan_en),
@@ -687,7 +687,7 @@ module jdec (
     .sts_err_short   (lane0_sts_err_short)
   );
 
-  jdec_lane u_lane1 (
+  jdec_lane_mono u_lane1 (
     .core_clk        (core_clk),
     .core_rst_n      (core_rst_int_n),
     .scan_en         (scan_en),
@@ -721,7 +721,7 @@ module jdec (
     .sts_err_short   (lane1_sts_err_short)
   );
 
-  jdec_lane u_lane2 (
+  jdec_lane_mono u_lane2 (
     .core_clk        (core_clk),
     .core_rst_n      (core_rst_int_n),
     .scan_en         (scan_en),
@@ -755,7 +755,7 @@ module jdec (
     .sts_err_short   (lane2_sts_err_short)
   );
 
-  jdec_lane u_lane3 (
+  jdec_lane_mono u_lane3 (
     .core_clk        (core_clk),
     .core_rst_n      (core_rst_int_n),
     .scan_en         (scan_en),
