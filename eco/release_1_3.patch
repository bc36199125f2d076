--- a/rtl/top/jdec_beat_buffer.sv
+++ b/rtl/top/jdec_beat_buffer.sv
@@ -2,6 +2,7 @@
   input  logic        core_clk,
   input  logic        core_rst_n,
   input  logic        port_block,
+  input  logic        scan_en,
 
   // beats from the bank capture registers
   input  logic        push,
@@ -15,10 +16,13 @@
   output logic        m_axis_tlast,
   output logic        m_axis_tvalid,
   input  logic        m_axis_tready,
-  output logic        taken
+
+  // registered occupancy for the reader
+  output logic        took,
+  output logic [2:0]  held
 );
 
-  localparam int DEPTH = 4;
+  localparam int SPILL_DEPTH = 4;
 
   typedef struct packed {
     logic [63:0] data;
@@ -26,54 +30,125 @@
     logic        last;
   } beat_t;
 
-  beat_t [DEPTH-1:0] entry;
-  logic [DEPTH-1:0]  valid;
-  beat_t [DEPTH-1:0] entry_next;
-  logic [DEPTH-1:0]  valid_next;
-  logic              placed;
-
-  assign m_axis_tvalid = valid[0] && !port_block;
+  // port registers, the two skid entries
+  beat_t [1:0] port;
+  logic  [1:0] port_valid;
+  logic        port_select;
+  logic        port_fill;
+  logic        select_before;
+  logic        taken;
+
+  // overflow behind the port registers
+  beat_t [SPILL_DEPTH-1:0] spill;
+  logic [1:0]              spill_read;
+  logic [1:0]              spill_write;
+  logic [2:0]              spill_count;
+  logic                    spill_waits;
+  logic                    spill_push;
+  logic                    spill_pop;
+
+  logic                    port_free;
+  logic                    port_load;
+  beat_t                   arriving;
+  beat_t                   offer;
+
+  // In this buffer only the select and the two valid flops see m_axis_tready. Every load below is decided
+  // from the valid flops as they stand, so an entry taken in this cycle refills a cycle later.
+  assign m_axis_tvalid = port_valid[port_select] && !port_block;
   assign taken = m_axis_tvalid && m_axis_tready;
 
-  // entry 0 drives the port, and the others move down when it is taken
-  always_comb begin
-    entry_next = entry;
-    valid_next = valid;
-    if (taken) begin
-      for (int e = 0; e < DEPTH - 1; e++) begin
-        entry_next[e] = entry[e + 1];
-        valid_next[e] = valid[e + 1];
+  assign m_axis_tdata = port[port_select].data;
+  assign m_axis_tuser = port[port_select].user;
+  assign m_axis_tlast = port[port_select].last;
+
+  assign spill_waits = spill_count != 3'd0;
+  assign port_free = !port_valid[port_fill];
+  assign port_load = port_free && (push || spill_waits);
+  assign spill_pop = port_free && spill_waits;
+  assign spill_push = push && !(port_free && !spill_waits);
+  assign arriving = {push_data, push_user, push_last};
+  assign offer = spill_waits ? spill[spill_read] : arriving;
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      port_valid <= '0;
+      port_select <= 1'b0;
+      select_before <= 1'b0;
+    end else begin
+      for (int e = 0; e < 2; e++) begin
+        if (port_load && port_fill == 1'(e)) begin
+          port_valid[e] <= 1'b1;
+        end else if (taken && port_select == 1'(e)) begin
+          port_valid[e] <= 1'b0;
+        end
       end
-      valid_next[DEPTH - 1] = 1'b0;
+      if (taken) begin
+        port_select <= !port_select;
+      end
+      select_before <= port_select;
+    end
+  end
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      port <= '0;
+      port_fill <= 1'b0;
+    end else if (port_load) begin
+      port[port_fill] <= offer;
+      port_fill <= !port_fill;
     end
+  end
+
+  // the select turns exactly when a beat is taken
+  assign took = port_select != select_before;
 
-    placed = 1'b0;
-    for (int e = 0; e < DEPTH; e++) begin
-      if (push && !placed && !valid_next[e]) begin
-        entry_next[e].data = push_data;
-        entry_next[e].user = push_user;
-        entry_next[e].last = push_last;
-        valid_next[e] = 1'b1;
-        placed = 1'b1;
+  // overflow entries
+  // The clock gates also open while the ports are blocked, because a simulation that starts in
+  // reset sees no falling reset edge and loads the reset values only on clock edges.
+  for (genvar e = 0; e < SPILL_DEPTH; e++) begin : g_spill
+    logic spill_clk;
+
+    jdec_clock_gate u_spill_clock_gate (
+      .clk         (core_clk),
+      .enable      ((push && spill_write == 2'(e)) || port_block),
+      .test_enable (scan_en),
+      .gated_clk   (spill_clk)
+    );
+
+    always_ff @(posedge spill_clk or negedge core_rst_n) begin
+      if (!core_rst_n) begin
+        spill[e] <= '0;
+      end else if (spill_push && spill_write == 2'(e)) begin
+        spill[e] <= arriving;
       end
     end
   end
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      entry <= '0;
-      valid <= '0;
+      spill_read <= '0;
+      spill_write <= '0;
+      spill_count <= '0;
     end else begin
-      entry <= entry_next;
-      valid <= valid_next;
+      if (spill_push) begin
+        spill_write <= spill_write + 2'd1;
+      end
+      if (spill_pop) begin
+        spill_read <= spill_read + 2'd1;
+      end
+      spill_count <= spill_count + {2'd0, spill_push} - {2'd0, spill_pop};
     end
   end
 
-  assign m_axis_tdata = entry[0].data;
-  assign m_axis_tuser = entry[0].user;
-  assign m_axis_tlast = entry[0].last;
+  assign held = {2'd0, port_valid[0]} + {2'd0, port_valid[1]} + spill_count;
 
   // the reader counts what it has in flight, so a beat always finds room
-  buffer_bound: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !push || !valid[DEPTH - 1] || taken);
+  buffer_bound: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
+    !spill_push || spill_count != 3'(SPILL_DEPTH));
+  port_order: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
+    port_valid != 2'b00 || port_select == port_fill);
+  held_until_taken: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
+    !$past(m_axis_tvalid && !m_axis_tready) || port_block
+    || (m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tuser) && $stable(m_axis_tlast)));
 
 endmodule
--- a/rtl/top/jdec_reassembly.sv
+++ b/rtl/top/jdec_reassembly.sv
@@ -33,7 +33,7 @@
   localparam int LANES = 4;
   localparam int BANKS = 4;
   localparam int SLOTS = 128;
-  localparam int IN_FLIGHT = 4;
+  localparam int IN_FLIGHT = 6;
 
   logic [LANES-1:0]       word_possible;
   logic [LANES-1:0]       word_valid;
@@ -52,7 +52,12 @@
   logic [LANES-1:0][1:0]  head_comp;
   logic [LANES-1:0]       head_error;
   logic [LANES-1:0]       head_taken;
-  logic [LANES-1:0]       queued;
+
+  logic [LANES-1:0]       next_valid;
+  logic [LANES-1:0][6:0]  next_slot;
+  logic [LANES-1:0][3:0]  next_beat;
+  logic [LANES-1:0]       next_last;
+  logic [LANES-1:0]       next_queued;
 
   // gather registers, one at each lane's drain pins
   jdec_drain_gather u_gather0 (
@@ -166,7 +171,11 @@
       .head_comp     (head_comp[i]),
       .head_error    (head_error[i]),
       .head_taken    (head_taken[i]),
-      .queued        (queued[i]),
+      .next_valid    (next_valid[i]),
+      .next_slot     (next_slot[i]),
+      .next_beat     (next_beat[i]),
+      .next_last     (next_last[i]),
+      .next_queued   (next_queued[i]),
       .credit        (drn_credit[i])
     );
   end
@@ -191,42 +200,42 @@
   logic [6:0]             read_slot;
   logic [6:0]             read_slot_next;
   logic [3:0]             read_beat;
-  logic [8:0]             read_address;
   logic                   head_ready;
   logic                   read_go;
   logic [2:0]             pending;
-  logic                   taken;
+  logic                   took;
+  logic [2:0]             held;
 
-  assign read_address = {read_slot, read_beat[3:2]};
   assign read_go = banks_ready && head_ready && pending != 3'(IN_FLIGHT);
 
+  // read at the bank pins, one cycle after its grant
+  logic                   issue_valid;
+  logic [8:0]             issue_address;
+  logic [1:0]             issue_bank;
+  logic                   issue_last;
+
   // the clear writes zero back to the word read in the cycle before
   logic                   clear_valid;
-  logic [8:0]             clear_address;
-  logic [1:0]             clear_bank;
+  logic [6:0]             clear_slot;
   logic                   clear_final;
   logic                   release_block;
 
   assign release_block = clear_valid && clear_final;
 
-  // bank arbitration: clear, then reader, then lanes in turn
-  logic [BANKS-1:0]             bank_en;
-  logic [BANKS-1:0]             bank_we;
-  logic [BANKS-1:0][8:0]        bank_addr;
-  logic [BANKS-1:0][63:0]       bank_wdata;
-  logic [BANKS-1:0][63:0]       bank_rdata;
+  // bank grants, decided a cycle ahead: clear, then reader, then lanes in turn
+  logic [BANKS-1:0]             clear_next;
+  logic [BANKS-1:0]             read_next;
   logic [BANKS-1:0]             bank_free;
-  logic [BANKS-1:0]             clear_hit;
-  logic [BANKS-1:0]             read_hit;
   logic [BANKS-1:0][LANES-1:0]  lane_grant;
   logic [BANKS-1:0][1:0]        turn;
   logic [BANKS-1:0][1:0]        granted_lane;
+  logic [LANES-1:0]             lane_granted;
 
   always_comb begin
     for (int k = 0; k < BANKS; k++) begin
-      clear_hit[k] = clear_valid && clear_bank == 2'(k);
-      read_hit[k] = read_go && read_beat[1:0] == 2'(k);
-      bank_free[k] = banks_ready && !clear_hit[k] && !read_hit[k];
+      clear_next[k] = issue_valid && issue_bank == 2'(k);
+      read_next[k] = read_go && read_beat[1:0] == 2'(k);
+      bank_free[k] = banks_ready && !clear_next[k] && !read_next[k];
     end
   end
 
@@ -238,7 +247,7 @@
   always_comb begin
     for (int k = 0; k < BANKS; k++) begin
       for (int i = 0; i < LANES; i++) begin
-        lane_request[k][i] = bank_free[k] && head_valid[i] && head_beat[i][1:0] == 2'(k);
+        lane_request[k][i] = bank_free[k] && next_valid[i] && next_beat[i][1:0] == 2'(k);
         for (int j = 0; j < LANES; j++) begin
           ahead[k][i][j] = 2'(j - 32'(turn[k])) < 2'(i - 32'(turn[k]));
         end
@@ -247,6 +256,7 @@
   end
 
   always_comb begin
+    lane_granted = '0;
     for (int k = 0; k < BANKS; k++) begin
       granted_lane[k] = '0;
       for (int i = 0; i < LANES; i++) begin
@@ -255,44 +265,46 @@
           granted_lane[k] = 2'(i);
         end
       end
+      lane_granted = lane_granted | lane_grant[k];
     end
   end
 
-  always_comb begin
-    head_taken = '0;
-    for (int k = 0; k < BANKS; k++) begin
-      head_taken = head_taken | lane_grant[k];
-    end
-  end
-
-  always_comb begin
-    for (int k = 0; k < BANKS; k++) begin
-      bank_en[k] = !banks_ready || clear_hit[k] || read_hit[k] || lane_grant[k] != '0;
-      bank_we[k] = !read_hit[k];
-      bank_wdata[k] = '0;
-      if (!banks_ready) begin
-        bank_addr[k] = wipe_address;
-      end else if (clear_hit[k]) begin
-        bank_addr[k] = clear_address;
-      end else if (read_hit[k]) begin
-        bank_addr[k] = read_address;
-      end else begin
-        bank_addr[k] = '0;
-        for (int i = 0; i < LANES; i++) begin
-          if (lane_grant[k][i]) begin
-            bank_addr[k] = bank_addr[k] | {head_slot[i], head_beat[i][3:2]};
-            bank_wdata[k] = bank_wdata[k] | head_data[i];
-          end
-        end
-      end
-    end
-  end
+  // bank pins, all from registers
+  // The write data is the only pin behind logic: the granted lane's head, picked by the
+  // registered lane select from heads that are themselves selected by registered pointers.
+  logic [BANKS-1:0]             bank_en;
+  logic [BANKS-1:0]             bank_we;
+  logic [BANKS-1:0][8:0]        bank_addr;
+  logic [BANKS-1:0][LANES-1:0]  lane_select;
+  logic [BANKS-1:0][63:0]       bank_wdata;
+  logic [BANKS-1:0][63:0]       bank_rdata;
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
+      bank_en <= '0;
+      bank_we <= '0;
+      bank_addr <= '0;
+      lane_select <= '0;
       turn <= '0;
     end else begin
       for (int k = 0; k < BANKS; k++) begin
+        bank_en[k] <= !banks_ready || clear_next[k] || read_next[k] || lane_grant[k] != '0;
+        bank_we[k] <= !read_next[k];
+        lane_select[k] <= lane_grant[k];
+        if (!banks_ready) begin
+          bank_addr[k] <= wipe_address;
+        end else if (clear_next[k]) begin
+          bank_addr[k] <= issue_address;
+        end else if (read_next[k]) begin
+          bank_addr[k] <= {read_slot, read_beat[3:2]};
+        end else begin
+          bank_addr[k] <= '0;
+          for (int i = 0; i < LANES; i++) begin
+            if (lane_grant[k][i]) begin
+              bank_addr[k] <= {next_slot[i], next_beat[i][3:2]};
+            end
+          end
+        end
         if (lane_grant[k] != '0) begin
           turn[k] <= granted_lane[k] + 2'd1;
         end
@@ -300,6 +312,17 @@
     end
   end
 
+  always_comb begin
+    head_taken = '0;
+    for (int k = 0; k < BANKS; k++) begin
+      bank_wdata[k] = '0;
+      for (int i = 0; i < LANES; i++) begin
+        bank_wdata[k] = bank_wdata[k] | ({64{lane_select[k][i]}} & head_data[i]);
+      end
+      head_taken = head_taken | lane_select[k];
+    end
+  end
+
   jdec_sram_1p_512x64 u_bank0 (
     .clk   (core_clk),
     .en    (bank_en[0]),
@@ -338,9 +361,9 @@
 
   // slot flags
   // The component and error bits are copied while a block's last beat waits at a queue head,
-  // granted or not, to keep them off the arbitration path. No other block can own the slot then.
-  // A group's clock gate opens for such a head or a release in the group, and the grant stays in
-  // the flags' data alone. Four slots share a gate, which gives each gate 16 flops.
+  // written or not, to keep them off the arbitration path. No other block can own the slot then.
+  // A group's clock gate opens for such a head or a release in the group, and the lane select
+  // stays in the flags' data alone. Four slots share a gate, which gives each gate 16 flops.
   // The clock gates also open while the ports are blocked, because a simulation that starts in
   // reset sees no falling reset edge and loads the reset values only on clock edges. The block
   // comes from a flop, which keeps the reset tree off the enables.
@@ -351,7 +374,7 @@
 
   always_comb begin
     for (int g = 0; g < FLAG_GROUPS; g++) begin
-      flag_write[g] = release_block && clear_address[8:2] / 7'(GATE_SLOTS) == 7'(g);
+      flag_write[g] = release_block && clear_slot / 7'(GATE_SLOTS) == 7'(g);
       for (int i = 0; i < LANES; i++) begin
         flag_write[g] = flag_write[g]
                         || (head_valid[i] && head_last[i] && head_slot[i] / 7'(GATE_SLOTS) == 7'(g));
@@ -385,7 +408,7 @@
               complete[s] <= 1'b1;
             end
           end
-          if (release_block && clear_address[8:2] == 7'(s)) begin
+          if (release_block && clear_slot == 7'(s)) begin
             complete[s] <= 1'b0;
           end
         end
@@ -398,7 +421,9 @@
   logic [1:0]       read_bank;
   logic [2:0]       read_user;
   logic             read_last;
+  logic [BANKS-1:0] read_done;
   logic [LANES-1:0] head_fills;
+  logic [LANES-1:0] next_fills;
 
   always_comb begin
     if (scan_start) begin
@@ -410,16 +435,18 @@
     end
     for (int i = 0; i < LANES; i++) begin
       head_fills[i] = head_taken[i] && head_last[i] && head_slot[i] == read_slot_next;
+      next_fills[i] = lane_granted[i] && next_last[i] && next_slot[i] == read_slot_next;
     end
   end
 
-  // The complete flag of the slot the reader takes next is kept in a register, so the 128-way
-  // flag select stays off the bank arbitration path.
+  // The reader may go in the cycle in which the slot's last beat is written, before its
+  // complete flag is set, so head_ready also takes that beat's grant and its write. The 128-way
+  // flag select stays in this register, off the bank arbitration path.
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       head_ready <= 1'b0;
     end else begin
-      head_ready <= complete[read_slot_next] || head_fills != '0;
+      head_ready <= complete[read_slot_next] || head_fills != '0 || next_fills != '0;
     end
   end
 
@@ -427,15 +454,19 @@
     if (!core_rst_n) begin
       read_slot <= '0;
       read_beat <= '0;
+      issue_valid <= 1'b0;
+      issue_address <= '0;
+      issue_bank <= '0;
+      issue_last <= 1'b0;
       clear_valid <= 1'b0;
-      clear_address <= '0;
-      clear_bank <= '0;
+      clear_slot <= '0;
       clear_final <= 1'b0;
       rel_limit <= '0;
       read_valid <= 1'b0;
       read_bank <= '0;
       read_user <= '0;
       read_last <= 1'b0;
+      read_done <= '0;
     end else begin
       read_slot <= read_slot_next;
       if (scan_start) begin
@@ -444,10 +475,14 @@
         read_beat <= read_beat + 4'd1;
       end
 
-      clear_valid <= read_go;
-      clear_address <= read_address;
-      clear_bank <= read_beat[1:0];
-      clear_final <= read_beat == 4'd15;
+      issue_valid <= read_go;
+      issue_address <= {read_slot, read_beat[3:2]};
+      issue_bank <= read_beat[1:0];
+      issue_last <= read_beat == 4'd15;
+
+      clear_valid <= issue_valid;
+      clear_slot <= issue_address[8:2];
+      clear_final <= issue_last;
 
       if (scan_start) begin
         rel_limit <= '0;
@@ -455,29 +490,52 @@
         rel_limit <= rel_limit + 20'd1;
       end
 
-      read_valid <= read_go;
-      read_bank <= read_beat[1:0];
-      read_user <= {slot_error[read_slot], slot_comp[read_slot]};
-      read_last <= read_beat == 4'd15;
+      read_valid <= issue_valid;
+      read_bank <= issue_bank;
+      read_user <= {slot_error[issue_address[8:2]], slot_comp[issue_address[8:2]]};
+      read_last <= issue_last;
+      for (int k = 0; k < BANKS; k++) begin
+        read_done[k] <= issue_valid && issue_bank == 2'(k);
+      end
     end
   end
 
   // bank outputs go straight into a register at each macro
+  // Each register is clocked only in the cycle after its bank is read. Its data input has no
+  // load condition, because the bank holds its output until the next read, so an opened gate
+  // would load the same word again.
   logic [BANKS-1:0][63:0] capture_data;
   logic                   capture_valid;
   logic [1:0]             capture_bank;
   logic [2:0]             capture_user;
   logic                   capture_last;
 
+  for (genvar k = 0; k < BANKS; k++) begin : g_capture
+    logic capture_clk;
+
+    jdec_clock_gate u_capture_clock_gate (
+      .clk         (core_clk),
+      .enable      (read_done[k] || port_block),
+      .test_enable (scan_en),
+      .gated_clk   (capture_clk)
+    );
+
+    always_ff @(posedge capture_clk or negedge core_rst_n) begin
+      if (!core_rst_n) begin
+        capture_data[k] <= '0;
+      end else begin
+        capture_data[k] <= bank_rdata[k];
+      end
+    end
+  end
+
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      capture_data <= '0;
       capture_valid <= 1'b0;
       capture_bank <= '0;
       capture_user <= '0;
       capture_last <= 1'b0;
     end else begin
-      capture_data <= bank_rdata;
       capture_valid <= read_valid;
       capture_bank <= read_bank;
       capture_user <= read_user;
@@ -489,6 +547,7 @@
     .core_clk      (core_clk),
     .core_rst_n    (core_rst_n),
     .port_block    (port_block),
+    .scan_en       (scan_en),
     .push          (capture_valid),
     .push_data     (capture_data[capture_bank]),
     .push_user     (capture_user),
@@ -498,16 +557,18 @@
     .m_axis_tlast  (m_axis_tlast),
     .m_axis_tvalid (m_axis_tvalid),
     .m_axis_tready (m_axis_tready),
-    .taken         (taken)
+    .took          (took),
+    .held          (held)
   );
 
-  // Beats read and not yet taken, counted without m_axis_tready so the port's input stays
-  // off the bank address path. Four cover the read, the capture and the buffer at full rate.
+  // Beats granted and not yet seen taken, counted from the registered take so that the port's
+  // input stays off the grant decision. A read holds its count from the grant decision to the
+  // cycle after the take, six cycles at full rate, so six keep one beat a cycle leaving.
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       pending <= '0;
     end else begin
-      pending <= pending + {2'd0, read_go} - {2'd0, taken};
+      pending <= pending + {2'd0, read_go} - {2'd0, took};
     end
   end
 
@@ -523,8 +584,8 @@
       block_out_error <= 1'b0;
       all_blocks_out <= 1'b0;
     end else begin
-      block_out <= taken && m_axis_tlast;
-      block_out_error <= taken && m_axis_tlast && m_axis_tuser[2];
+      block_out <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
+      block_out_error <= m_axis_tvalid && m_axis_tready && m_axis_tlast && m_axis_tuser[2];
       if (scan_start) begin
         blocks_taken <= '0;
       end else if (block_out) begin
@@ -544,29 +605,44 @@
   // checks
   logic [LANES-1:0] competing;
   logic [LANES-1:0] release_start;
+  logic [LANES-1:0] written_fills;
+  logic [3:0]       in_flight;
 
   always_comb begin
     for (int i = 0; i < LANES; i++) begin
-      competing[i] = clear_valid || (head_taken & ~(LANES'(1) << i)) != '0;
+      competing[i] = issue_valid || (lane_granted & ~(LANES'(1) << i)) != '0;
       release_start[i] = drn_valid[i] && drn_last[i] && drn_block[i] == read_slot
                          && read_beat == 4'd0 && pending == 3'd0;
+      written_fills[i] = head_taken[i] && head_last[i] && head_slot[i] == read_slot;
     end
+    in_flight = {3'd0, issue_valid} + {3'd0, read_valid} + {3'd0, capture_valid} + {1'b0, held}
+                + {3'd0, took};
   end
 
   // A block that is next in order must show its beat 0 six cycles after its last coefficient
-  // reached the boundary register, unless another write or a clear met it in cycles 1 and 2.
+  // reached the boundary register, unless its lane had beats queued or another write or a
+  // clear met the grant decision in cycle 1.
   // The release check waits for banks_ready, which stays low long after a reset.
   for (genvar i = 0; i < LANES; i++) begin : g_slot_check
     slot_free: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
       !head_taken[i] || !complete[head_slot[i]]);
   end
+  for (genvar k = 0; k < BANKS; k++) begin : g_bank_check
+    for (genvar i = 0; i < LANES; i++) begin : g_lane
+      grant_head: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
+        !lane_select[k][i]
+        || (head_valid[i] && head_beat[i][1:0] == 2'(k) && bank_addr[k] == {head_slot[i], head_beat[i][3:2]}));
+    end
+  end
   release_within_six: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
     !banks_ready || port_block || m_axis_tvalid
-    || ($past(release_start, 6) & $past(~queued & ~competing, 5) & $past(~competing, 4)) == '0);
+    || ($past(release_start, 6) & $past(~next_queued & ~competing, 5)) == '0);
   head_flag: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
-    head_ready == complete[read_slot]);
+    head_ready == (complete[read_slot] || written_fills != '0));
   read_clear_apart: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
-    !read_go || !clear_valid || read_beat[1:0] != clear_bank);
+    !read_go || !issue_valid || read_beat[1:0] != issue_bank);
+  in_flight_bound: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
+    pending <= 3'(IN_FLIGHT) && in_flight == {1'b0, pending});
   drain_after_wipe: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
     drn_valid == '0 || banks_ready);
 
--- a/rtl/top/jdec_word_queue.sv
+++ b/rtl/top/jdec_word_queue.sv
@@ -14,7 +14,7 @@
   input  logic [1:0]  word_comp,
   input  logic        word_error,
 
-  // oldest beat, offered to its bank
+  // oldest beat, written in this cycle when a bank granted it in the cycle before
   output logic        head_valid,
   output logic [63:0] head_data,
   output logic [6:0]  head_slot,
@@ -24,7 +24,13 @@
   output logic        head_error,
   input  logic        head_taken,
 
-  output logic        queued,
+  // oldest beat of the next cycle, for the grant decision
+  output logic        next_valid,
+  output logic [6:0]  next_slot,
+  output logic [3:0]  next_beat,
+  output logic        next_last,
+  output logic        next_queued,
+
   output logic        credit
 );
 
@@ -46,6 +52,7 @@
   logic [1:0]              write_index;
   logic [2:0]              count;
   word_t                   head;
+  logic                    queued;
   logic                    push;
   logic                    pop;
 
@@ -93,6 +100,35 @@
   assign pop = head_taken && queued;
   assign push = spine_valid && !(head_taken && !queued);
 
+  // The bank decides a cycle ahead, so it is shown the beat that will be the head then: the
+  // oldest entry left after this cycle's pop, the spine's beat if it joins an empty queue, or
+  // else the beat entering the spine, whose bank and slot come straight from the gather.
+  logic [2:0] remaining;
+  logic [1:0] next_index;
+  logic       next_from_entry;
+
+  assign remaining = count - {2'd0, pop};
+  assign next_index = read_index + {1'b0, pop};
+  assign next_from_entry = remaining != 3'd0;
+  assign next_queued = count + {2'd0, push} - {2'd0, pop} != 3'd0;
+  assign next_valid = next_queued || word_valid;
+
+  always_comb begin
+    if (!next_queued) begin
+      next_slot = word_slot;
+      next_beat = word_beat;
+      next_last = word_last;
+    end else if (next_from_entry) begin
+      next_slot = entry[next_index].slot;
+      next_beat = entry[next_index].beat;
+      next_last = entry[next_index].last;
+    end else begin
+      next_slot = spine.slot;
+      next_beat = spine.beat;
+      next_last = spine.last;
+    end
+  end
+
   // The spine's beat is copied into the free entry in every valid cycle and counted only when
   // it stays, so the grant reaches two pointers and not the entries' 79-bit enables.
   logic [DEPTH-1:0] entry_write;
@@ -145,5 +181,6 @@
 
   // the lane's four gather credits keep the copy off live entries
   queue_bound: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !spine_valid || count != 3'(DEPTH));
+  taken_held: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !head_taken || head_valid);
 
 endmodule
