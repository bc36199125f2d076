diff -ruN a/rtl/lane/jdec_bit_window.sv b/rtl/lane/jdec_bit_window.sv
--- a/rtl/lane/jdec_bit_window.sv
+++ b/rtl/lane/jdec_bit_window.sv
@@ -1,6 +1,7 @@
 module jdec_bit_window (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        cfg_arith,
   input  logic        ivl_start,
   input  logic        ivl_finish,
@@ -198,11 +199,9 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       queue_valid <= '0;
-      for (int i = 0; i < 2; i++) begin
-        queue_data[i] <= '0;
-        queue_bits[i] <= '0;
-        queue_last[i] <= 1'b0;
-      end
+      queue_data[0] <= '0;
+      queue_bits[0] <= '0;
+      queue_last[0] <= 1'b0;
     end else if (ivl_start || ivl_finish) begin
       queue_valid <= '0;
     end else begin
@@ -214,9 +213,6 @@
       end
       if (push) begin
         if (pop ? queue_valid[1] : queue_valid[0]) begin
-          queue_data[1] <= queued_data;
-          queue_bits[1] <= packed_bits;
-          queue_last[1] <= fetched_last;
           queue_valid[1] <= 1'b1;
         end else begin
           queue_data[0] <= queued_data;
@@ -228,6 +224,31 @@
     end
   end
 
+  // the second word is written only by a push
+  logic queue_enable;
+  logic queue_clk;
+
+  assign queue_enable = !rst_n || fetched_valid;
+
+  jdec_clock_gate u_queue_clock_gate (
+    .clk         (clk),
+    .enable      (queue_enable),
+    .test_enable (scan_en),
+    .gated_clk   (queue_clk)
+  );
+
+  always_ff @(posedge queue_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      queue_data[1] <= '0;
+      queue_bits[1] <= '0;
+      queue_last[1] <= 1'b0;
+    end else if (!ivl_start && push && (pop ? queue_valid[1] : queue_valid[0])) begin
+      queue_data[1] <= queued_data;
+      queue_bits[1] <= packed_bits;
+      queue_last[1] <= fetched_last;
+    end
+  end
+
   // The shift taken in a cycle is only stored at the edge and applied to the window in the next
   // cycle, so that the late shift amount from the table ram reaches five flops instead of the whole
   // window.
diff -ruN a/rtl/lane/jdec_coef_writer.sv b/rtl/lane/jdec_coef_writer.sv
--- a/rtl/lane/jdec_coef_writer.sv
+++ b/rtl/lane/jdec_coef_writer.sv
@@ -1,6 +1,7 @@
 module jdec_coef_writer (
   input  logic                  clk,
   input  logic                  rst_n,
+  input  logic                  scan_en,
 
   // interval from the front end
   input  logic                  ivl_ready,
@@ -44,6 +45,7 @@
   output logic [7:0][1:0]       slot_comp,
   output logic [7:0]            slot_error,
   input  logic [2:0]            drain_slot,
+  input  logic                  drain_loaded,
   input  logic                  drain_free,
 
   // status
@@ -341,25 +343,55 @@
   assign item_position = natural_position(item_k);
   assign dc_value = item_predictor + item_value;
 
+  logic write_enable;
+  logic write_clk;
+  logic predictor_enable;
+  logic predictor_clk;
+
+  assign write_enable = !rst_n || item_valid;
+  assign predictor_enable = !rst_n || state == IDLE || (item_valid && item_dc);
+
+  jdec_clock_gate u_write_clock_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
+
+  jdec_clock_gate u_predictor_clock_gate (
+    .clk         (clk),
+    .enable      (predictor_enable),
+    .test_enable (scan_en),
+    .gated_clk   (predictor_clk)
+  );
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      predictor <= '0;
       buf_wr_en <= 1'b0;
-      buf_wr_addr <= '0;
-      buf_wr_data <= '0;
     end else begin
       buf_wr_en <= item_valid;
-      if (item_valid) begin
-        buf_wr_addr <= {item_slot, item_position};
-        buf_wr_data <= item_dc ? dc_value : item_value;
-      end
-      if (take) begin
-        predictor <= '0;
-      end else if (item_valid && item_dc) begin
-        for (int c = 0; c < 3; c++) begin
-          if (item_comp == 2'(c)) begin
-            predictor[c] <= dc_value;
-          end
+    end
+  end
+
+  always_ff @(posedge write_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      buf_wr_addr <= '0;
+      buf_wr_data <= '0;
+    end else if (item_valid) begin
+      buf_wr_addr <= {item_slot, item_position};
+      buf_wr_data <= item_dc ? dc_value : item_value;
+    end
+  end
+
+  always_ff @(posedge predictor_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      predictor <= '0;
+    end else if (take) begin
+      predictor <= '0;
+    end else if (item_valid && item_dc) begin
+      for (int c = 0; c < 3; c++) begin
+        if (item_comp == 2'(c)) begin
+          predictor[c] <= dc_value;
         end
       end
     end
@@ -382,10 +414,6 @@
       finish_written <= 1'b0;
       written_slot <= 3'd0;
       slot_full <= '0;
-      slot_mask <= '0;
-      slot_block <= '0;
-      slot_comp <= '0;
-      slot_error <= '0;
     end else begin
       finish_pending <= advance;
       finish_slot <= write_slot;
@@ -398,7 +426,31 @@
         end else if (drain_free && drain_slot == 3'(s)) begin
           slot_full[s] <= 1'b0;
         end
+      end
+    end
+  end
 
+  // A slot changes only while it is written, while its last item is in flight or while the drain holds it.
+  logic [7:0] slot_enable;
+  logic [7:0] slot_clk;
+
+  for (genvar s = 0; s < 8; s++) begin : g_slot
+    assign slot_enable[s] = !rst_n || write_slot == 3'(s) || (item_valid && item_slot == 3'(s)) || (drain_loaded && drain_slot == 3'(s));
+
+    jdec_clock_gate u_slot_clock_gate (
+      .clk         (clk),
+      .enable      (slot_enable[s]),
+      .test_enable (scan_en),
+      .gated_clk   (slot_clk[s])
+    );
+
+    always_ff @(posedge slot_clk[s] or negedge rst_n) begin
+      if (!rst_n) begin
+        slot_mask[s] <= '0;
+        slot_block[s] <= '0;
+        slot_comp[s] <= '0;
+        slot_error[s] <= 1'b0;
+      end else begin
         if ((fill_block && write_slot == 3'(s)) || (drain_free && drain_slot == 3'(s))) begin
           slot_mask[s] <= '0;
         end else if (item_valid && item_slot == 3'(s)) begin
diff -ruN a/rtl/lane/jdec_huff_decoder.sv b/rtl/lane/jdec_huff_decoder.sv
--- a/rtl/lane/jdec_huff_decoder.sv
+++ b/rtl/lane/jdec_huff_decoder.sv
@@ -259,7 +259,22 @@
   assign dc_candidate = effective_table({1'b0, dc_choice[blk_next_comp]});
   assign ac_candidate = effective_table({1'b1, ac_choice[component]});
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // An arithmetic dec_start clears running, and nothing here moves again until the next dec_start. The
+  // decoder's own flops are used rather than cfg_arith, so that a decoder still running when the mode
+  // changes keeps its clock.
+  logic symbol_enable;
+  logic symbol_clk;
+
+  assign symbol_enable = !rst_n || dec_start || preparing || running || phase_b || symbol_c;
+
+  jdec_clock_gate u_symbol_clock_gate (
+    .clk         (clk),
+    .enable      (symbol_enable),
+    .test_enable (scan_en),
+    .gated_clk   (symbol_clk)
+  );
+
+  always_ff @(posedge symbol_clk or negedge rst_n) begin
     if (!rst_n) begin
       running <= 1'b0;
       preparing <= 1'b0;
@@ -299,7 +314,7 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge symbol_clk or negedge rst_n) begin
     if (!rst_n) begin
       symbol_c <= 1'b0;
       dc_c <= 1'b0;
@@ -356,7 +371,7 @@
   assign raw_value = (magnitude_c >> 1) >> (~size_c);
   assign value = magnitude_c[15] ? raw_value : (raw_value | (16'hFFFF << size_c)) + 16'd1;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge symbol_clk or negedge rst_n) begin
     if (!rst_n) begin
       zigzag <= '0;
       blocks_left <= '0;
diff -ruN a/rtl/lane/jdec_lane.sv b/rtl/lane/jdec_lane.sv
--- a/rtl/lane/jdec_lane.sv
+++ b/rtl/lane/jdec_lane.sv
@@ -45,6 +45,9 @@
   logic clk;
   logic rst_n;
 
+  // The clock gates are open while rst_n is low, except that of the decision tables, which are written
+  // before use. The power-up reset is low from the start and gives no falling edge in two-state
+  // simulation, so there the flops take their reset values only on a clock edge.
   assign clk = core_clk;
   assign rst_n = core_rst_n;
 
@@ -131,6 +134,7 @@
   ) u_cfg (
     .clk                (clk),
     .rst_n              (rst_n),
+    .scan_en            (scan_en),
     .cfg_we             (cfg_we_q),
     .cfg_addr           (cfg_addr_q),
     .cfg_wdata          (cfg_wdata_q),
@@ -214,6 +218,7 @@
   jdec_lane_intake u_intake (
     .clk              (clk),
     .rst_n            (rst_n),
+    .scan_en          (scan_en),
     .in_valid         (ivl_valid_q),
     .in_data          (ivl_data_q),
     .in_bytes         (ivl_bytes_q),
@@ -243,6 +248,7 @@
   jdec_bit_window u_bit_window (
     .clk              (clk),
     .rst_n            (rst_n),
+    .scan_en          (scan_en),
     .cfg_arith        (cfg_arith),
     .ivl_start        (ivl_start),
     .ivl_finish       (ivl_finish),
@@ -329,6 +335,7 @@
   jdec_qm_decoder u_qm_decoder (
     .clk               (clk),
     .rst_n             (rst_n),
+    .scan_en           (scan_en),
     .cfg_arith         (cfg_arith),
     .cfg_precision12   (cfg_precision12),
     .cfg_comp_dc_table (cfg_comp_dc_table),
@@ -387,6 +394,7 @@
   logic [7:0][1:0]  slot_comp;
   logic [7:0]       slot_error;
   logic [2:0]       drain_slot;
+  logic             drain_loaded;
   logic             drain_free;
   logic             writer_idle;
   logic             drain_idle;
@@ -397,6 +405,7 @@
   jdec_coef_writer u_coef_writer (
     .clk                (clk),
     .rst_n              (rst_n),
+    .scan_en            (scan_en),
     .ivl_ready          (ivl_ready),
     .ivl_block          (head_block),
     .ivl_count          (head_count),
@@ -428,6 +437,7 @@
     .slot_comp          (slot_comp),
     .slot_error         (slot_error),
     .drain_slot         (drain_slot),
+    .drain_loaded       (drain_loaded),
     .drain_free         (drain_free),
     .writer_idle        (writer_idle),
     .sts_busy           (busy),
@@ -454,28 +464,30 @@
   logic        drain_last;
 
   jdec_lane_drain u_drain (
-    .clk         (clk),
-    .rst_n       (rst_n),
-    .slot_full   (slot_full),
-    .slot_mask   (slot_mask),
-    .slot_block  (slot_block),
-    .slot_comp   (slot_comp),
-    .slot_error  (slot_error),
-    .drain_slot  (drain_slot),
-    .drain_free  (drain_free),
-    .buf_rd_en   (blk_rd_en),
-    .buf_rd_addr (blk_rd_addr),
-    .buf_rd_data (blk_rd_data),
-    .rel_limit   (rel_limit_q),
-    .drn_credit  (drn_credit_q),
-    .drn_valid   (drain_valid),
-    .drn_data    (drain_data),
-    .drn_pos     (drain_position),
-    .drn_block   (drain_block),
-    .drn_comp    (drain_comp),
-    .drn_error   (drain_error),
-    .drn_last    (drain_last),
-    .drain_idle  (drain_idle)
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .scan_en      (scan_en),
+    .slot_full    (slot_full),
+    .slot_mask    (slot_mask),
+    .slot_block   (slot_block),
+    .slot_comp    (slot_comp),
+    .slot_error   (slot_error),
+    .drain_slot   (drain_slot),
+    .drain_loaded (drain_loaded),
+    .drain_free   (drain_free),
+    .buf_rd_en    (blk_rd_en),
+    .buf_rd_addr  (blk_rd_addr),
+    .buf_rd_data  (blk_rd_data),
+    .rel_limit    (rel_limit_q),
+    .drn_credit   (drn_credit_q),
+    .drn_valid    (drain_valid),
+    .drn_data     (drain_data),
+    .drn_pos      (drain_position),
+    .drn_block    (drain_block),
+    .drn_comp     (drain_comp),
+    .drn_error    (drain_error),
+    .drn_last     (drain_last),
+    .drain_idle   (drain_idle)
   );
 
   // output port registers
diff -ruN a/rtl/lane/jdec_lane_cfg.sv b/rtl/lane/jdec_lane_cfg.sv
--- a/rtl/lane/jdec_lane_cfg.sv
+++ b/rtl/lane/jdec_lane_cfg.sv
@@ -3,6 +3,7 @@
 ) (
   input  logic                  clk,
   input  logic                  rst_n,
+  input  logic                  scan_en,
 
   // configuration write bus
   input  logic                  cfg_we,
@@ -46,8 +47,21 @@
   localparam logic [9:0] COMPONENT2 = 10'h00A;
   localparam logic [9:0] ARITH_COND = 10'h00C;
 
+  // write clock
+  logic cfg_enable;
+  logic cfg_clk;
+
+  assign cfg_enable = !rst_n || cfg_we;
+
+  jdec_clock_gate u_cfg_clock_gate (
+    .clk         (clk),
+    .enable      (cfg_enable),
+    .test_enable (scan_en),
+    .gated_clk   (cfg_clk)
+  );
+
   // scan registers
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge cfg_clk or negedge rst_n) begin
     if (!rst_n) begin
       cfg_arith <= 1'b0;
       cfg_precision12 <= 1'b0;
@@ -109,17 +123,21 @@
     if (!rst_n) begin
       first_pending <= 1'b0;
       second_pending <= 1'b0;
-      symbol_address <= '0;
-      first_word <= '0;
-      second_word <= '0;
     end else begin
       first_pending <= symbol_write;
       second_pending <= first_pending;
-      if (symbol_write) begin
-        symbol_address <= cfg_addr[7:0];
-        first_word <= {entry[1], entry[0]};
-        second_word <= {entry[3], entry[2]};
-      end
+    end
+  end
+
+  always_ff @(posedge cfg_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      symbol_address <= '0;
+      first_word <= '0;
+      second_word <= '0;
+    end else if (symbol_write) begin
+      symbol_address <= cfg_addr[7:0];
+      first_word <= {entry[1], entry[0]};
+      second_word <= {entry[3], entry[2]};
     end
   end
 
diff -ruN a/rtl/lane/jdec_lane_drain.sv b/rtl/lane/jdec_lane_drain.sv
--- a/rtl/lane/jdec_lane_drain.sv
+++ b/rtl/lane/jdec_lane_drain.sv
@@ -1,6 +1,7 @@
 module jdec_lane_drain (
   input  logic                  clk,
   input  logic                  rst_n,
+  input  logic                  scan_en,
 
   // block slots
   input  logic [7:0]            slot_full,
@@ -9,6 +10,7 @@
   input  logic [7:0][1:0]       slot_comp,
   input  logic [7:0]            slot_error,
   output logic [2:0]            drain_slot,
+  output logic                  drain_loaded,
   output logic                  drain_free,
 
   // block buffer read port
@@ -45,6 +47,7 @@
   logic [2:0]  credits;
 
   assign drain_slot = head;
+  assign drain_loaded = loaded;
 
   // lowest position left in the loaded block
   logic [63:0] lowest;
@@ -88,6 +91,29 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      limit <= 21'd128;
+      credits <= 3'd4;
+    end else begin
+      limit <= {1'b0, rel_limit} + 21'd128;
+      credits <= credits - {2'd0, send && new_group} + {2'd0, drn_credit};
+    end
+  end
+
+  // a slot is loaded only when one is full, and every other change needs a loaded slot
+  logic slot_enable;
+  logic slot_clk;
+
+  assign slot_enable = !rst_n || loaded || slot_full != '0;
+
+  jdec_clock_gate u_slot_clock_gate (
+    .clk         (clk),
+    .enable      (slot_enable),
+    .test_enable (scan_en),
+    .gated_clk   (slot_clk)
+  );
+
+  always_ff @(posedge slot_clk or negedge rst_n) begin
+    if (!rst_n) begin
       head <= 3'd0;
       head_next <= 3'd1;
       loaded <= 1'b0;
@@ -95,14 +121,9 @@
       block <= '0;
       comp <= '0;
       error <= 1'b0;
-      limit <= 21'd128;
       started <= 1'b0;
       group <= 4'd0;
-      credits <= 3'd4;
     end else begin
-      limit <= {1'b0, rel_limit} + 21'd128;
-      credits <= credits - {2'd0, send && new_group} + {2'd0, drn_credit};
-
       if (finish) begin
         head <= head_next;
         head_next <= head_next + 3'd1;
diff -ruN a/rtl/lane/jdec_lane_intake.sv b/rtl/lane/jdec_lane_intake.sv
--- a/rtl/lane/jdec_lane_intake.sv
+++ b/rtl/lane/jdec_lane_intake.sv
@@ -1,6 +1,7 @@
 module jdec_lane_intake (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        in_valid,
   input  logic [31:0] in_data,
   input  logic [2:0]  in_bytes,
@@ -46,7 +47,20 @@
   assign buf_wr_addr = write_pointer[8:0];
   assign buf_wr_data = in_data;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // pointers move only with a word, a start or a flush
+  logic pointer_enable;
+  logic pointer_clk;
+
+  assign pointer_enable = !rst_n || in_valid || ivl_start || interval_flushed;
+
+  jdec_clock_gate u_pointer_clock_gate (
+    .clk         (clk),
+    .enable      (pointer_enable),
+    .test_enable (scan_en),
+    .gated_clk   (pointer_clk)
+  );
+
+  always_ff @(posedge pointer_clk or negedge rst_n) begin
     if (!rst_n) begin
       write_pointer <= '0;
     end else if (in_valid) begin
@@ -59,29 +73,41 @@
   assign newest = tail[3:0] - 4'd1;
   assign end_slot = in_first ? tail[3:0] : newest;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      for (int i = 0; i < 16; i++) begin
+  logic [15:0] entry_enable;
+  logic [15:0] entry_clk;
+
+  for (genvar i = 0; i < 16; i++) begin : g_entry
+    assign entry_enable[i] = !rst_n || (in_valid && (in_first || in_last) && (tail[3:0] == 4'(i) || tail[3:0] == 4'(i + 1)));
+
+    jdec_clock_gate u_entry_clock_gate (
+      .clk         (clk),
+      .enable      (entry_enable[i]),
+      .test_enable (scan_en),
+      .gated_clk   (entry_clk[i])
+    );
+
+    always_ff @(posedge entry_clk[i] or negedge rst_n) begin
+      if (!rst_n) begin
         desc_block[i] <= '0;
         desc_count[i] <= '0;
         desc_skip[i] <= 1'b0;
         desc_end_address[i] <= '0;
         desc_end_bytes[i] <= '0;
-      end
-    end else if (in_valid) begin
-      if (in_first) begin
-        desc_block[tail[3:0]] <= in_block;
-        desc_count[tail[3:0]] <= in_count;
-        desc_skip[tail[3:0]] <= in_skip;
-      end
-      if (in_last) begin
-        desc_end_address[end_slot] <= write_pointer[8:0];
-        desc_end_bytes[end_slot] <= in_bytes;
+      end else if (in_valid) begin
+        if (in_first && tail[3:0] == 4'(i)) begin
+          desc_block[i] <= in_block;
+          desc_count[i] <= in_count;
+          desc_skip[i] <= in_skip;
+        end
+        if (in_last && end_slot == 4'(i)) begin
+          desc_end_address[i] <= write_pointer[8:0];
+          desc_end_bytes[i] <= in_bytes;
+        end
       end
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge pointer_clk or negedge rst_n) begin
     if (!rst_n) begin
       head <= '0;
       tail <= '0;
diff -ruN a/rtl/lane/jdec_qm_decoder.sv b/rtl/lane/jdec_qm_decoder.sv
--- a/rtl/lane/jdec_qm_decoder.sv
+++ b/rtl/lane/jdec_qm_decoder.sv
@@ -1,6 +1,7 @@
 module jdec_qm_decoder (
   input  logic            clk,
   input  logic            rst_n,
+  input  logic            scan_en,
 
   input  logic            cfg_arith,
   input  logic            cfg_precision12,
@@ -423,8 +424,22 @@
   assign next_address = next_is_dc ? {4'b0000, next_dc_table, dc_bin}
                                    : 11'd128 + {2'b00, ac_table, ac_bin};
 
+  // Every step needs cfg_arith, so in a Huffman scan the coder's clock opens only for dec_start, which
+  // returns it to idle.
+  logic coder_enable;
+  logic coder_clk;
+
+  assign coder_enable = !rst_n || cfg_arith || dec_start;
+
+  jdec_clock_gate u_coder_clock_gate (
+    .clk         (clk),
+    .enable      (coder_enable),
+    .test_enable (scan_en),
+    .gated_clk   (coder_clk)
+  );
+
   // state
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge coder_clk or negedge rst_n) begin
     if (!rst_n) begin
       phase <= PHASE_IDLE;
       step <= STEP_DC_S0;
@@ -498,7 +513,7 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge coder_clk or negedge rst_n) begin
     if (!rst_n) begin
       dc_context <= '0;
     end else begin
diff -ruN a/rtl/top/jdec.sv b/rtl/top/jdec.sv
--- a/rtl/top/jdec.sv
+++ b/rtl/top/jdec.sv
@@ -52,6 +52,7 @@
   logic        ctrl_port_block;
   logic        ctrl_sees_core_rst;
 
+  logic        request_possible;
   logic        request_valid;
   logic        request_write;
   logic [9:0]  request_address;
@@ -154,6 +155,7 @@
     .ctrl_rst_n         (ctrl_rst_int_n),
     .ctrl_port_block    (ctrl_port_block),
     .ctrl_sees_core_rst (ctrl_sees_core_rst),
+    .scan_en            (scan_en),
     .s_axil_awaddr      (s_axil_awaddr),
     .s_axil_awvalid     (s_axil_awvalid),
     .s_axil_awready     (s_axil_awready),
@@ -176,6 +178,7 @@
     .scan_done          (scan_done),
     .scan_error         (scan_error),
     .scan_ready         (scan_ready),
+    .request_possible   (request_possible),
     .request_valid      (request_valid),
     .request_write      (request_write),
     .request_address    (request_address),
@@ -188,7 +191,10 @@
   jdec_ctrl_bridge u_bridge (
     .ctrl_clk           (ctrl_clk),
     .ctrl_rst_n         (ctrl_rst_int_n),
+    .ctrl_port_block    (ctrl_port_block),
     .ctrl_sees_core_rst (ctrl_sees_core_rst),
+    .scan_en            (scan_en),
+    .request_possible   (request_possible),
     .request_valid      (request_valid),
     .request_write      (request_write),
     .request_address    (request_address),
@@ -212,6 +218,8 @@
   jdec_core_regs u_core_regs (
     .core_clk         (core_clk),
     .core_rst_n       (core_rst_int_n),
+    .port_block       (port_block),
+    .scan_en          (scan_en),
     .access_valid     (access_valid),
     .access_write     (access_write),
     .access_address   (access_address),
@@ -785,6 +793,7 @@
   jdec_reassembly u_reassembly (
     .core_clk       (core_clk),
     .core_rst_n     (core_rst_int_n),
+    .scan_en        (scan_en),
     .port_block     (port_block),
     .scan_start     (scan_start),
     .total_blocks   (total_blocks),
diff -ruN a/rtl/top/jdec_axil_regs.sv b/rtl/top/jdec_axil_regs.sv
--- a/rtl/top/jdec_axil_regs.sv
+++ b/rtl/top/jdec_axil_regs.sv
@@ -3,6 +3,7 @@
   input  logic        ctrl_rst_n,
   input  logic        ctrl_port_block,
   input  logic        ctrl_sees_core_rst,
+  input  logic        scan_en,
 
   input  logic [11:0] s_axil_awaddr,
   input  logic        s_axil_awvalid,
@@ -28,6 +29,7 @@
   input  logic        scan_error,
   input  logic        scan_ready,
 
+  output logic        request_possible,
   output logic        request_valid,
   output logic        request_write,
   output logic [9:0]  request_address,
@@ -87,12 +89,25 @@
     end
   end
 
-  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
+  // The clock gates also open while the ports are blocked, because a simulation that starts in
+  // reset sees no falling reset edge and loads the reset values only on clock edges. The block
+  // comes from a flop, which keeps the reset tree off the enables.
+  // The channels' valid inputs open the capture gates, so the ready terms stay off the enables.
+  logic write_clk;
+  logic read_clk;
+
+  jdec_clock_gate u_write_clock_gate (
+    .clk         (ctrl_clk),
+    .enable      (s_axil_awvalid | s_axil_wvalid | ctrl_port_block),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
+
+  always_ff @(posedge write_clk or negedge ctrl_rst_n) begin
     if (!ctrl_rst_n) begin
       aw_address <= 10'd0;
       w_data <= 32'd0;
       w_full <= 1'b0;
-      ar_address <= 10'd0;
     end else begin
       if (s_axil_awvalid & s_axil_awready) begin
         aw_address <= s_axil_awaddr[11:2];
@@ -101,6 +116,21 @@
         w_data <= s_axil_wdata;
         w_full <= &s_axil_wstrb;
       end
+    end
+  end
+
+  // ar_held covers a local read's data and response_valid the core's answer
+  jdec_clock_gate u_read_clock_gate (
+    .clk         (ctrl_clk),
+    .enable      (s_axil_arvalid | ar_held | response_valid | ctrl_port_block),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  always_ff @(posedge read_clk or negedge ctrl_rst_n) begin
+    if (!ctrl_rst_n) begin
+      ar_address <= 10'd0;
+    end else begin
       if (s_axil_arvalid & s_axil_arready) begin
         ar_address <= s_axil_araddr[11:2];
       end
@@ -151,6 +181,8 @@
     endcase
   end
 
+  // held addresses and data cover every start without the address decode
+  assign request_possible = (aw_held & w_held) | ar_held;
   assign refused = (start_write & ~w_full) | (core_target & ctrl_sees_core_rst);
   assign request_valid = (start_write | start_read) & core_target & ~refused;
   assign request_write = start_write;
@@ -212,8 +244,6 @@
       b_valid <= 1'b0;
       b_error <= 1'b0;
       r_valid <= 1'b0;
-      r_error <= 1'b0;
-      r_data <= 32'd0;
     end else begin
       if (request_valid) begin
         active <= 1'b1;
@@ -234,18 +264,27 @@
 
       if (start_read & ~request_valid) begin
         r_valid <= 1'b1;
-        r_error <= refused;
-        r_data <= refused ? 32'd0 : local_rdata;
       end else if (response_valid & ~active_write) begin
         r_valid <= 1'b1;
-        r_error <= response_error;
-        r_data <= response_error ? 32'd0 : response_rdata;
       end else if (s_axil_rready) begin
         r_valid <= 1'b0;
       end
     end
   end
 
+  always_ff @(posedge read_clk or negedge ctrl_rst_n) begin
+    if (!ctrl_rst_n) begin
+      r_error <= 1'b0;
+      r_data <= 32'd0;
+    end else if (start_read & ~request_valid) begin
+      r_error <= refused;
+      r_data <= refused ? 32'd0 : local_rdata;
+    end else if (response_valid & ~active_write) begin
+      r_error <= response_error;
+      r_data <= response_error ? 32'd0 : response_rdata;
+    end
+  end
+
   assign s_axil_bvalid = b_valid;
   assign s_axil_bresp = {b_error, 1'b0};
   assign s_axil_rvalid = r_valid;
diff -ruN a/rtl/top/jdec_core_regs.sv b/rtl/top/jdec_core_regs.sv
--- a/rtl/top/jdec_core_regs.sv
+++ b/rtl/top/jdec_core_regs.sv
@@ -1,6 +1,8 @@
 module jdec_core_regs (
   input  logic        core_clk,
   input  logic        core_rst_n,
+  input  logic        port_block,
+  input  logic        scan_en,
 
   input  logic        access_valid,
   input  logic        access_write,
@@ -117,7 +119,21 @@
   logic [4:0]  component2;
   logic [31:0] arith_cond;
 
-  always_ff @(posedge core_clk or negedge core_rst_n) begin
+  // Writes, starts and clears all arrive as accesses, so access_valid covers their decoded loads
+  // and keeps the address decode off the clock gates' enables.
+  // The clock gates also open while the ports are blocked, because a simulation that starts in
+  // reset sees no falling reset edge and loads the reset values only on clock edges. The block
+  // comes from a flop, which keeps the reset tree off the enables.
+  logic config_clk;
+
+  jdec_clock_gate u_config_clock_gate (
+    .clk         (core_clk),
+    .enable      ((access_valid & access_write) | port_block),
+    .test_enable (scan_en),
+    .gated_clk   (config_clk)
+  );
+
+  always_ff @(posedge config_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       scan_mode <= 4'd0;
       cfg_mcu_count <= 20'd0;
@@ -152,10 +168,16 @@
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       cfg_we <= 1'b0;
+    end else begin
+      cfg_we <= config_write;
+    end
+  end
+
+  always_ff @(posedge config_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
       cfg_addr <= 10'd0;
       cfg_wdata <= 32'd0;
     end else begin
-      cfg_we <= config_write;
       if (config_write) begin
         cfg_addr <= access_address;
         cfg_wdata <= access_wdata;
@@ -234,15 +256,11 @@
       cycle_low <= 16'd0;
       cycle_high <= 16'd0;
       low_full <= 1'b0;
-      scan_cycles <= 32'd0;
-      blocks_out <= 24'd0;
     end else if (start_accepted) begin
       counting <= 1'b0;
       cycle_low <= 16'd0;
       cycle_high <= 16'd0;
       low_full <= 1'b0;
-      scan_cycles <= 32'd0;
-      blocks_out <= 24'd0;
     end else begin
       if (first_beat) begin
         counting <= 1'b1;
@@ -254,10 +272,28 @@
         cycle_high <= cycle_next[31:16];
         low_full <= &cycle_next[15:0];
       end
-      if (block_out) begin
-        scan_cycles <= cycle_next;
-        blocks_out <= blocks_out + 24'd1;
-      end
+    end
+  end
+
+  logic count_clk;
+
+  jdec_clock_gate u_count_clock_gate (
+    .clk         (core_clk),
+    .enable      (access_valid | block_out | port_block),
+    .test_enable (scan_en),
+    .gated_clk   (count_clk)
+  );
+
+  always_ff @(posedge count_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      scan_cycles <= 32'd0;
+      blocks_out <= 24'd0;
+    end else if (start_accepted) begin
+      scan_cycles <= 32'd0;
+      blocks_out <= 24'd0;
+    end else if (block_out) begin
+      scan_cycles <= cycle_next;
+      blocks_out <= blocks_out + 24'd1;
     end
   end
 
@@ -269,7 +305,16 @@
   logic [19:0] last_error;
   logic        last_valid;
 
-  always_ff @(posedge core_clk or negedge core_rst_n) begin
+  logic report_clk;
+
+  jdec_clock_gate u_report_clock_gate (
+    .clk         (core_clk),
+    .enable      (access_valid | block_out_error | port_block),
+    .test_enable (scan_en),
+    .gated_clk   (report_clk)
+  );
+
+  always_ff @(posedge report_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       error_blocks <= 24'd0;
       first_error <= 20'd0;
@@ -300,7 +345,16 @@
   logic [31:0] lane_busy2;
   logic [31:0] lane_busy3;
 
-  always_ff @(posedge core_clk or negedge core_rst_n) begin
+  logic snapshot_clk;
+
+  jdec_clock_gate u_snapshot_clock_gate (
+    .clk         (core_clk),
+    .enable      (access_valid | scan_end | port_block),
+    .test_enable (scan_en),
+    .gated_clk   (snapshot_clk)
+  );
+
+  always_ff @(posedge snapshot_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       lane_busy0 <= 32'd0;
       lane_busy1 <= 32'd0;
diff -ruN a/rtl/top/jdec_ctrl_bridge.sv b/rtl/top/jdec_ctrl_bridge.sv
--- a/rtl/top/jdec_ctrl_bridge.sv
+++ b/rtl/top/jdec_ctrl_bridge.sv
@@ -1,8 +1,11 @@
 module jdec_ctrl_bridge (
   input  logic        ctrl_clk,
   input  logic        ctrl_rst_n,
+  input  logic        ctrl_port_block,
   input  logic        ctrl_sees_core_rst,
+  input  logic        scan_en,
 
+  input  logic        request_possible,
   input  logic        request_valid,
   input  logic        request_write,
   input  logic [9:0]  request_address,
@@ -54,7 +57,19 @@
     end
   end
 
-  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
+  // The clock gates also open while the ports are blocked, because a simulation that starts in
+  // reset sees no falling reset edge and loads the reset values only on clock edges. The block
+  // comes from a flop, which keeps the reset tree off the enables.
+  logic request_clk;
+
+  jdec_clock_gate u_request_clock_gate (
+    .clk         (ctrl_clk),
+    .enable      (request_possible | ctrl_port_block),
+    .test_enable (scan_en),
+    .gated_clk   (request_clk)
+  );
+
+  always_ff @(posedge request_clk or negedge ctrl_rst_n) begin
     if (!ctrl_rst_n) begin
       access_write <= 1'b0;
       access_address <= 10'd0;
@@ -88,7 +103,17 @@
     end
   end
 
-  always_ff @(posedge core_clk or negedge core_rst_n) begin
+  // the toggles differ in every cycle of access_valid, and the compare alone is shallower
+  logic held_clk;
+
+  jdec_clock_gate u_held_clock_gate (
+    .clk         (core_clk),
+    .enable      ((request_toggle != acknowledge_toggle) | port_block),
+    .test_enable (scan_en),
+    .gated_clk   (held_clk)
+  );
+
+  always_ff @(posedge held_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       rdata_held <= 32'd0;
       error_held <= 1'b0;
diff -ruN a/rtl/top/jdec_drain_gather.sv b/rtl/top/jdec_drain_gather.sv
--- a/rtl/top/jdec_drain_gather.sv
+++ b/rtl/top/jdec_drain_gather.sv
@@ -1,6 +1,8 @@
 module jdec_drain_gather (
   input  logic        core_clk,
   input  logic        core_rst_n,
+  input  logic        port_block,
+  input  logic        scan_en,
 
   // drain link after the lane-boundary register
   input  logic        drn_valid,
@@ -12,6 +14,7 @@
   input  logic        drn_last,
 
   // gathered beat towards the spine register
+  output logic        word_possible,
   output logic        word_valid,
   output logic [63:0] word_data,
   output logic [6:0]  word_slot,
@@ -40,6 +43,28 @@
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       gather_valid <= 1'b0;
+    end else if (drn_valid) begin
+      gather_valid <= 1'b1;
+    end else if (flush) begin
+      gather_valid <= 1'b0;
+    end
+  end
+
+  // group registers
+  // The clock gate also opens while the ports are blocked, because a simulation that starts in
+  // reset sees no falling reset edge and loads the reset values only on clock edges. The block
+  // comes from a flop, which keeps the reset tree off the enables.
+  logic gather_clk;
+
+  jdec_clock_gate u_gather_clock_gate (
+    .clk         (core_clk),
+    .enable      (drn_valid || port_block),
+    .test_enable (scan_en),
+    .gated_clk   (gather_clk)
+  );
+
+  always_ff @(posedge gather_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
       gather_done <= 1'b0;
       gather_data <= '0;
       gather_slot <= '0;
@@ -48,7 +73,6 @@
       gather_comp <= '0;
       gather_error <= 1'b0;
     end else if (drn_valid) begin
-      gather_valid <= 1'b1;
       gather_done <= drn_last || drn_pos[1:0] == 2'd3;
       gather_slot <= drn_block;
       gather_beat <= drn_pos[5:2];
@@ -62,11 +86,12 @@
           gather_data[16 * k +: 16] <= '0;
         end
       end
-    end else if (flush) begin
-      gather_valid <= 1'b0;
     end
   end
 
+  // A flush needs a held group and either its last position or a new coefficient, so this
+  // opens the spine register's clock gate without the position compare.
+  assign word_possible = gather_valid && (gather_done || drn_valid);
   assign word_valid = flush;
   assign word_data = gather_data;
   assign word_slot = gather_slot;
diff -ruN a/rtl/top/jdec_reassembly.sv b/rtl/top/jdec_reassembly.sv
--- a/rtl/top/jdec_reassembly.sv
+++ b/rtl/top/jdec_reassembly.sv
@@ -1,6 +1,7 @@
 module jdec_reassembly (
   input  logic             core_clk,
   input  logic             core_rst_n,
+  input  logic             scan_en,
   input  logic             port_block,
   input  logic             scan_start,
   input  logic [19:0]      total_blocks,
@@ -34,6 +35,7 @@
   localparam int SLOTS = 128;
   localparam int IN_FLIGHT = 4;
 
+  logic [LANES-1:0]       word_possible;
   logic [LANES-1:0]       word_valid;
   logic [LANES-1:0][63:0] word_data;
   logic [LANES-1:0][6:0]  word_slot;
@@ -54,103 +56,118 @@
 
   // gather registers, one at each lane's drain pins
   jdec_drain_gather u_gather0 (
-    .core_clk   (core_clk),
-    .core_rst_n (core_rst_n),
-    .drn_valid  (drn_valid[0]),
-    .drn_data   (drn_data[0]),
-    .drn_pos    (drn_pos[0]),
-    .drn_block  (drn_block[0]),
-    .drn_comp   (drn_comp[0]),
-    .drn_error  (drn_error[0]),
-    .drn_last   (drn_last[0]),
-    .word_valid (word_valid[0]),
-    .word_data  (word_data[0]),
-    .word_slot  (word_slot[0]),
-    .word_beat  (word_beat[0]),
-    .word_last  (word_last[0]),
-    .word_comp  (word_comp[0]),
-    .word_error (word_error[0])
+    .core_clk      (core_clk),
+    .core_rst_n    (core_rst_n),
+    .port_block    (port_block),
+    .scan_en       (scan_en),
+    .drn_valid     (drn_valid[0]),
+    .drn_data      (drn_data[0]),
+    .drn_pos       (drn_pos[0]),
+    .drn_block     (drn_block[0]),
+    .drn_comp      (drn_comp[0]),
+    .drn_error     (drn_error[0]),
+    .drn_last      (drn_last[0]),
+    .word_possible (word_possible[0]),
+    .word_valid    (word_valid[0]),
+    .word_data     (word_data[0]),
+    .word_slot     (word_slot[0]),
+    .word_beat     (word_beat[0]),
+    .word_last     (word_last[0]),
+    .word_comp     (word_comp[0]),
+    .word_error    (word_error[0])
   );
 
   jdec_drain_gather u_gather1 (
-    .core_clk   (core_clk),
-    .core_rst_n (core_rst_n),
-    .drn_valid  (drn_valid[1]),
-    .drn_data   (drn_data[1]),
-    .drn_pos    (drn_pos[1]),
-    .drn_block  (drn_block[1]),
-    .drn_comp   (drn_comp[1]),
-    .drn_error  (drn_error[1]),
-    .drn_last   (drn_last[1]),
-    .word_valid (word_valid[1]),
-    .word_data  (word_data[1]),
-    .word_slot  (word_slot[1]),
-    .word_beat  (word_beat[1]),
-    .word_last  (word_last[1]),
-    .word_comp  (word_comp[1]),
-    .word_error (word_error[1])
+    .core_clk      (core_clk),
+    .core_rst_n    (core_rst_n),
+    .port_block    (port_block),
+    .scan_en       (scan_en),
+    .drn_valid     (drn_valid[1]),
+    .drn_data      (drn_data[1]),
+    .drn_pos       (drn_pos[1]),
+    .drn_block     (drn_block[1]),
+    .drn_comp      (drn_comp[1]),
+    .drn_error     (drn_error[1]),
+    .drn_last      (drn_last[1]),
+    .word_possible (word_possible[1]),
+    .word_valid    (word_valid[1]),
+    .word_data     (word_data[1]),
+    .word_slot     (word_slot[1]),
+    .word_beat     (word_beat[1]),
+    .word_last     (word_last[1]),
+    .word_comp     (word_comp[1]),
+    .word_error    (word_error[1])
   );
 
   jdec_drain_gather u_gather2 (
-    .core_clk   (core_clk),
-    .core_rst_n (core_rst_n),
-    .drn_valid  (drn_valid[2]),
-    .drn_data   (drn_data[2]),
-    .drn_pos    (drn_pos[2]),
-    .drn_block  (drn_block[2]),
-    .drn_comp   (drn_comp[2]),
-    .drn_error  (drn_error[2]),
-    .drn_last   (drn_last[2]),
-    .word_valid (word_valid[2]),
-    .word_data  (word_data[2]),
-    .word_slot  (word_slot[2]),
-    .word_beat  (word_beat[2]),
-    .word_last  (word_last[2]),
-    .word_comp  (word_comp[2]),
-    .word_error (word_error[2])
+    .core_clk      (core_clk),
+    .core_rst_n    (core_rst_n),
+    .port_block    (port_block),
+    .scan_en       (scan_en),
+    .drn_valid     (drn_valid[2]),
+    .drn_data      (drn_data[2]),
+    .drn_pos       (drn_pos[2]),
+    .drn_block     (drn_block[2]),
+    .drn_comp      (drn_comp[2]),
+    .drn_error     (drn_error[2]),
+    .drn_last      (drn_last[2]),
+    .word_possible (word_possible[2]),
+    .word_valid    (word_valid[2]),
+    .word_data     (word_data[2]),
+    .word_slot     (word_slot[2]),
+    .word_beat     (word_beat[2]),
+    .word_last     (word_last[2]),
+    .word_comp     (word_comp[2]),
+    .word_error    (word_error[2])
   );
 
   jdec_drain_gather u_gather3 (
-    .core_clk   (core_clk),
-    .core_rst_n (core_rst_n),
-    .drn_valid  (drn_valid[3]),
-    .drn_data   (drn_data[3]),
-    .drn_pos    (drn_pos[3]),
-    .drn_block  (drn_block[3]),
-    .drn_comp   (drn_comp[3]),
-    .drn_error  (drn_error[3]),
-    .drn_last   (drn_last[3]),
-    .word_valid (word_valid[3]),
-    .word_data  (word_data[3]),
-    .word_slot  (word_slot[3]),
-    .word_beat  (word_beat[3]),
-    .word_last  (word_last[3]),
-    .word_comp  (word_comp[3]),
-    .word_error (word_error[3])
+    .core_clk      (core_clk),
+    .core_rst_n    (core_rst_n),
+    .port_block    (port_block),
+    .scan_en       (scan_en),
+    .drn_valid     (drn_valid[3]),
+    .drn_data      (drn_data[3]),
+    .drn_pos       (drn_pos[3]),
+    .drn_block     (drn_block[3]),
+    .drn_comp      (drn_comp[3]),
+    .drn_error     (drn_error[3]),
+    .drn_last      (drn_last[3]),
+    .word_possible (word_possible[3]),
+    .word_valid    (word_valid[3]),
+    .word_data     (word_data[3]),
+    .word_slot     (word_slot[3]),
+    .word_beat     (word_beat[3]),
+    .word_last     (word_last[3]),
+    .word_comp     (word_comp[3]),
+    .word_error    (word_error[3])
   );
 
   // spine registers and queues, at the bank group
   for (genvar i = 0; i < LANES; i++) begin : g_queue
     jdec_word_queue u_queue (
-      .core_clk   (core_clk),
-      .core_rst_n (core_rst_n),
-      .word_valid (word_valid[i]),
-      .word_data  (word_data[i]),
-      .word_slot  (word_slot[i]),
-      .word_beat  (word_beat[i]),
-      .word_last  (word_last[i]),
-      .word_comp  (word_comp[i]),
-      .word_error (word_error[i]),
-      .head_valid (head_valid[i]),
-      .head_data  (head_data[i]),
-      .head_slot  (head_slot[i]),
-      .head_beat  (head_beat[i]),
-      .head_last  (head_last[i]),
-      .head_comp  (head_comp[i]),
-      .head_error (head_error[i]),
-      .head_taken (head_taken[i]),
-      .queued     (queued[i]),
-      .credit     (drn_credit[i])
+      .core_clk      (core_clk),
+      .core_rst_n    (core_rst_n),
+      .port_block    (port_block),
+      .scan_en       (scan_en),
+      .word_possible (word_possible[i]),
+      .word_valid    (word_valid[i]),
+      .word_data     (word_data[i]),
+      .word_slot     (word_slot[i]),
+      .word_beat     (word_beat[i]),
+      .word_last     (word_last[i]),
+      .word_comp     (word_comp[i]),
+      .word_error    (word_error[i]),
+      .head_valid    (head_valid[i]),
+      .head_data     (head_data[i]),
+      .head_slot     (head_slot[i]),
+      .head_beat     (head_beat[i]),
+      .head_last     (head_last[i]),
+      .head_comp     (head_comp[i]),
+      .head_error    (head_error[i]),
+      .head_taken    (head_taken[i]),
+      .queued        (queued[i]),
+      .credit        (drn_credit[i])
     );
   end
 
@@ -322,23 +339,56 @@
   // slot flags
   // The component and error bits are copied while a block's last beat waits at a queue head,
   // granted or not, to keep them off the arbitration path. No other block can own the slot then.
-  always_ff @(posedge core_clk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
-      complete <= '0;
-      slot_comp <= '0;
-      slot_error <= '0;
-    end else begin
+  // A group's clock gate opens for such a head or a release in the group, and the grant stays in
+  // the flags' data alone. Four slots share a gate, which gives each gate 16 flops.
+  // The clock gates also open while the ports are blocked, because a simulation that starts in
+  // reset sees no falling reset edge and loads the reset values only on clock edges. The block
+  // comes from a flop, which keeps the reset tree off the enables.
+  localparam int GATE_SLOTS = 4;
+  localparam int FLAG_GROUPS = SLOTS / GATE_SLOTS;
+
+  logic [FLAG_GROUPS-1:0] flag_write;
+
+  always_comb begin
+    for (int g = 0; g < FLAG_GROUPS; g++) begin
+      flag_write[g] = release_block && clear_address[8:2] / 7'(GATE_SLOTS) == 7'(g);
       for (int i = 0; i < LANES; i++) begin
-        if (head_valid[i] && head_last[i]) begin
-          slot_comp[head_slot[i]] <= head_comp[i];
-          slot_error[head_slot[i]] <= head_error[i];
-        end
-        if (head_taken[i] && head_last[i]) begin
-          complete[head_slot[i]] <= 1'b1;
-        end
+        flag_write[g] = flag_write[g]
+                        || (head_valid[i] && head_last[i] && head_slot[i] / 7'(GATE_SLOTS) == 7'(g));
       end
-      if (release_block) begin
-        complete[clear_address[8:2]] <= 1'b0;
+    end
+  end
+
+  for (genvar g = 0; g < FLAG_GROUPS; g++) begin : g_flag_group
+    logic flag_clk;
+
+    jdec_clock_gate u_flag_clock_gate (
+      .clk         (core_clk),
+      .enable      (flag_write[g] || port_block),
+      .test_enable (scan_en),
+      .gated_clk   (flag_clk)
+    );
+
+    for (genvar s = g * GATE_SLOTS; s < (g + 1) * GATE_SLOTS; s++) begin : g_slot
+      always_ff @(posedge flag_clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+          complete[s] <= 1'b0;
+          slot_comp[s] <= '0;
+          slot_error[s] <= 1'b0;
+        end else begin
+          for (int i = 0; i < LANES; i++) begin
+            if (head_valid[i] && head_last[i] && head_slot[i] == 7'(s)) begin
+              slot_comp[s] <= head_comp[i];
+              slot_error[s] <= head_error[i];
+            end
+            if (head_taken[i] && head_last[i] && head_slot[i] == 7'(s)) begin
+              complete[s] <= 1'b1;
+            end
+          end
+          if (release_block && clear_address[8:2] == 7'(s)) begin
+            complete[s] <= 1'b0;
+          end
+        end
       end
     end
   end
diff -ruN a/rtl/top/jdec_word_queue.sv b/rtl/top/jdec_word_queue.sv
--- a/rtl/top/jdec_word_queue.sv
+++ b/rtl/top/jdec_word_queue.sv
@@ -1,8 +1,11 @@
 module jdec_word_queue (
   input  logic        core_clk,
   input  logic        core_rst_n,
+  input  logic        port_block,
+  input  logic        scan_en,
 
   // from the gather register
+  input  logic        word_possible,
   input  logic        word_valid,
   input  logic [63:0] word_data,
   input  logic [6:0]  word_slot,
@@ -47,12 +50,30 @@
   logic                    pop;
 
   // spine register, at the bank group
+  // The clock gates also open while the ports are blocked, because a simulation that starts in
+  // reset sees no falling reset edge and loads the reset values only on clock edges. The block
+  // comes from a flop, which keeps the reset tree off the enables.
+  logic spine_clk;
+
+  jdec_clock_gate u_spine_clock_gate (
+    .clk         (core_clk),
+    .enable      (word_possible || port_block),
+    .test_enable (scan_en),
+    .gated_clk   (spine_clk)
+  );
+
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       spine_valid <= 1'b0;
-      spine <= '0;
     end else begin
       spine_valid <= word_valid;
+    end
+  end
+
+  always_ff @(posedge spine_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      spine <= '0;
+    end else begin
       if (word_valid) begin
         spine.data <= word_data;
         spine.slot <= word_slot;
@@ -74,17 +95,36 @@
 
   // The spine's beat is copied into the free entry in every valid cycle and counted only when
   // it stays, so the grant reaches two pointers and not the entries' 79-bit enables.
+  logic [DEPTH-1:0] entry_write;
+
+  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
+    logic entry_clk;
+
+    assign entry_write[e] = spine_valid && write_index == 2'(e);
+
+    jdec_clock_gate u_entry_clock_gate (
+      .clk         (core_clk),
+      .enable      (entry_write[e] || port_block),
+      .test_enable (scan_en),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk or negedge core_rst_n) begin
+      if (!core_rst_n) begin
+        entry[e] <= '0;
+      end else if (entry_write[e]) begin
+        entry[e] <= spine;
+      end
+    end
+  end
+
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      entry <= '0;
       read_index <= '0;
       write_index <= '0;
       count <= '0;
       credit <= 1'b0;
     end else begin
-      if (spine_valid) begin
-        entry[write_index] <= spine;
-      end
       if (push) begin
         write_index <= write_index + 2'd1;
       end
