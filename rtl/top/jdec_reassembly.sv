module jdec_reassembly (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             port_block,
  input  logic             scan_start,
  input  logic [19:0]      total_blocks,

  // drain links after the lane-boundary registers
  input  logic [3:0]       drn_valid,
  input  logic [3:0][15:0] drn_data,
  input  logic [3:0][5:0]  drn_pos,
  input  logic [3:0][6:0]  drn_block,
  input  logic [3:0][1:0]  drn_comp,
  input  logic [3:0]       drn_error,
  input  logic [3:0]       drn_last,
  output logic [3:0]       drn_credit,
  output logic [19:0]      rel_limit,

  // coefficient stream
  output logic [63:0]      m_axis_tdata,
  output logic [2:0]       m_axis_tuser,
  output logic             m_axis_tlast,
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,

  output logic             block_out,
  output logic             all_blocks_out,
  output logic             banks_ready
);

  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int SLOTS = 128;
  localparam int IN_FLIGHT = 4;

  logic [LANES-1:0]       word_valid;
  logic [LANES-1:0][63:0] word_data;
  logic [LANES-1:0][6:0]  word_slot;
  logic [LANES-1:0][3:0]  word_beat;
  logic [LANES-1:0]       word_last;
  logic [LANES-1:0][1:0]  word_comp;
  logic [LANES-1:0]       word_error;

  logic [LANES-1:0]       head_valid;
  logic [LANES-1:0][63:0] head_data;
  logic [LANES-1:0][6:0]  head_slot;
  logic [LANES-1:0][3:0]  head_beat;
  logic [LANES-1:0]       head_last;
  logic [LANES-1:0][1:0]  head_comp;
  logic [LANES-1:0]       head_error;
  logic [LANES-1:0]       head_taken;
  logic [LANES-1:0]       queued;

  // gather registers, one at each lane's drain pins
  jdec_drain_gather u_gather0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .drn_valid  (drn_valid[0]),
    .drn_data   (drn_data[0]),
    .drn_pos    (drn_pos[0]),
    .drn_block  (drn_block[0]),
    .drn_comp   (drn_comp[0]),
    .drn_error  (drn_error[0]),
    .drn_last   (drn_last[0]),
    .word_valid (word_valid[0]),
    .word_data  (word_data[0]),
    .word_slot  (word_slot[0]),
    .word_beat  (word_beat[0]),
    .word_last  (word_last[0]),
    .word_comp  (word_comp[0]),
    .word_error (word_error[0])
  );

  jdec_drain_gather u_gather1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .drn_valid  (drn_valid[1]),
    .drn_data   (drn_data[1]),
    .drn_pos    (drn_pos[1]),
    .drn_block  (drn_block[1]),
    .drn_comp   (drn_comp[1]),
    .drn_error  (drn_error[1]),
    .drn_last   (drn_last[1]),
    .word_valid (word_valid[1]),
    .word_data  (word_data[1]),
    .word_slot  (word_slot[1]),
    .word_beat  (word_beat[1]),
    .word_last  (word_last[1]),
    .word_comp  (word_comp[1]),
    .word_error (word_error[1])
  );

  jdec_drain_gather u_gather2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .drn_valid  (drn_valid[2]),
    .drn_data   (drn_data[2]),
    .drn_pos    (drn_pos[2]),
    .drn_block  (drn_block[2]),
    .drn_comp   (drn_comp[2]),
    .drn_error  (drn_error[2]),
    .drn_last   (drn_last[2]),
    .word_valid (word_valid[2]),
    .word_data  (word_data[2]),
    .word_slot  (word_slot[2]),
    .word_beat  (word_beat[2]),
    .word_last  (word_last[2]),
    .word_comp  (word_comp[2]),
    .word_error (word_error[2])
  );

  jdec_drain_gather u_gather3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .drn_valid  (drn_valid[3]),
    .drn_data   (drn_data[3]),
    .drn_pos    (drn_pos[3]),
    .drn_block  (drn_block[3]),
    .drn_comp   (drn_comp[3]),
    .drn_error  (drn_error[3]),
    .drn_last   (drn_last[3]),
    .word_valid (word_valid[3]),
    .word_data  (word_data[3]),
    .word_slot  (word_slot[3]),
    .word_beat  (word_beat[3]),
    .word_last  (word_last[3]),
    .word_comp  (word_comp[3]),
    .word_error (word_error[3])
  );

  // spine registers and queues, at the bank group
  for (genvar i = 0; i < LANES; i++) begin : g_queue
    jdec_word_queue u_queue (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .word_valid (word_valid[i]),
      .word_data  (word_data[i]),
      .word_slot  (word_slot[i]),
      .word_beat  (word_beat[i]),
      .word_last  (word_last[i]),
      .word_comp  (word_comp[i]),
      .word_error (word_error[i]),
      .head_valid (head_valid[i]),
      .head_data  (head_data[i]),
      .head_slot  (head_slot[i]),
      .head_beat  (head_beat[i]),
      .head_last  (head_last[i]),
      .head_comp  (head_comp[i]),
      .head_error (head_error[i]),
      .head_taken (head_taken[i]),
      .queued     (queued[i]),
      .credit     (drn_credit[i])
    );
  end

  // bank clear after reset
  logic [8:0] wipe_address;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wipe_address <= '0;
      banks_ready <= 1'b0;
    end else if (!banks_ready) begin
      wipe_address <= wipe_address + 9'd1;
      banks_ready <= wipe_address == 9'd511;
    end
  end

  // reader
  logic [SLOTS-1:0]       complete;
  logic [SLOTS-1:0][1:0]  slot_comp;
  logic [SLOTS-1:0]       slot_error;
  logic [6:0]             read_slot;
  logic [6:0]             read_slot_next;
  logic [3:0]             read_beat;
  logic [8:0]             read_address;
  logic                   head_ready;
  logic                   read_go;
  logic [2:0]             pending;
  logic                   taken;

  assign read_address = {read_slot, read_beat[3:2]};
  assign read_go = banks_ready && head_ready && pending != 3'(IN_FLIGHT);

  // the clear writes zero back to the word read in the cycle before
  logic                   clear_valid;
  logic [8:0]             clear_address;
  logic [1:0]             clear_bank;
  logic                   clear_final;
  logic                   release_block;

  assign release_block = clear_valid && clear_final;

  // bank arbitration: clear, then reader, then lanes in turn
  logic [BANKS-1:0]             bank_en;
  logic [BANKS-1:0]             bank_we;
  logic [BANKS-1:0][8:0]        bank_addr;
  logic [BANKS-1:0][63:0]       bank_wdata;
  logic [BANKS-1:0][63:0]       bank_rdata;
  logic [BANKS-1:0]             bank_free;
  logic [BANKS-1:0]             clear_hit;
  logic [BANKS-1:0]             read_hit;
  logic [BANKS-1:0][LANES-1:0]  lane_grant;
  logic [BANKS-1:0][1:0]        turn;
  logic [BANKS-1:0][1:0]        granted_lane;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      clear_hit[k] = clear_valid && clear_bank == 2'(k);
      read_hit[k] = read_go && read_beat[1:0] == 2'(k);
      bank_free[k] = banks_ready && !clear_hit[k] && !read_hit[k];
    end
  end

  // A lane ahead of lane i in the turn order of bank k blocks it. The order depends only on
  // the bank's turn register, so the masks are ready before the requests settle.
  logic [BANKS-1:0][LANES-1:0][LANES-1:0] ahead;
  logic [BANKS-1:0][LANES-1:0]            lane_request;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      for (int i = 0; i < LANES; i++) begin
        lane_request[k][i] = bank_free[k] && head_valid[i] && head_beat[i][1:0] == 2'(k);
        for (int j = 0; j < LANES; j++) begin
          ahead[k][i][j] = 2'(j - 32'(turn[k])) < 2'(i - 32'(turn[k]));
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      granted_lane[k] = '0;
      for (int i = 0; i < LANES; i++) begin
        lane_grant[k][i] = lane_request[k][i] && (lane_request[k] & ahead[k][i]) == '0;
        if (lane_grant[k][i]) begin
          granted_lane[k] = 2'(i);
        end
      end
    end
  end

  always_comb begin
    head_taken = '0;
    for (int k = 0; k < BANKS; k++) begin
      head_taken = head_taken | lane_grant[k];
    end
  end

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      bank_en[k] = !banks_ready || clear_hit[k] || read_hit[k] || lane_grant[k] != '0;
      bank_we[k] = !read_hit[k];
      bank_wdata[k] = '0;
      if (!banks_ready) begin
        bank_addr[k] = wipe_address;
      end else if (clear_hit[k]) begin
        bank_addr[k] = clear_address;
      end else if (read_hit[k]) begin
        bank_addr[k] = read_address;
      end else begin
        bank_addr[k] = '0;
        for (int i = 0; i < LANES; i++) begin
          if (lane_grant[k][i]) begin
            bank_addr[k] = bank_addr[k] | {head_slot[i], head_beat[i][3:2]};
            bank_wdata[k] = bank_wdata[k] | head_data[i];
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      turn <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        if (lane_grant[k] != '0) begin
          turn[k] <= granted_lane[k] + 2'd1;
        end
      end
    end
  end

  jdec_sram_1p_512x64 u_bank0 (
    .clk   (core_clk),
    .en    (bank_en[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  jdec_sram_1p_512x64 u_bank1 (
    .clk   (core_clk),
    .en    (bank_en[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  jdec_sram_1p_512x64 u_bank2 (
    .clk   (core_clk),
    .en    (bank_en[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  jdec_sram_1p_512x64 u_bank3 (
    .clk   (core_clk),
    .en    (bank_en[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // slot flags
  // The component and error bits are copied while a block's last beat waits at a queue head,
  // granted or not, to keep them off the arbitration path. No other block can own the slot then.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      complete <= '0;
      slot_comp <= '0;
      slot_error <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (head_valid[i] && head_last[i]) begin
          slot_comp[head_slot[i]] <= head_comp[i];
          slot_error[head_slot[i]] <= head_error[i];
        end
        if (head_taken[i] && head_last[i]) begin
          complete[head_slot[i]] <= 1'b1;
        end
      end
      if (release_block) begin
        complete[clear_address[8:2]] <= 1'b0;
      end
    end
  end

  // read in block order, clear behind the reader
  logic             read_valid;
  logic [1:0]       read_bank;
  logic [2:0]       read_user;
  logic             read_last;
  logic [LANES-1:0] head_fills;

  always_comb begin
    if (scan_start) begin
      read_slot_next = '0;
    end else if (read_go && read_beat == 4'd15) begin
      read_slot_next = read_slot + 7'd1;
    end else begin
      read_slot_next = read_slot;
    end
    for (int i = 0; i < LANES; i++) begin
      head_fills[i] = head_taken[i] && head_last[i] && head_slot[i] == read_slot_next;
    end
  end

  // The complete flag of the slot the reader takes next is kept in a register, so the 128-way
  // flag select stays off the bank arbitration path.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= complete[read_slot_next] || head_fills != '0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_slot <= '0;
      read_beat <= '0;
      clear_valid <= 1'b0;
      clear_address <= '0;
      clear_bank <= '0;
      clear_final <= 1'b0;
      rel_limit <= '0;
      read_valid <= 1'b0;
      read_bank <= '0;
      read_user <= '0;
      read_last <= 1'b0;
    end else begin
      read_slot <= read_slot_next;
      if (scan_start) begin
        read_beat <= '0;
      end else if (read_go) begin
        read_beat <= read_beat + 4'd1;
      end

      clear_valid <= read_go;
      clear_address <= read_address;
      clear_bank <= read_beat[1:0];
      clear_final <= read_beat == 4'd15;

      if (scan_start) begin
        rel_limit <= '0;
      end else if (release_block) begin
        rel_limit <= rel_limit + 20'd1;
      end

      read_valid <= read_go;
      read_bank <= read_beat[1:0];
      read_user <= {slot_error[read_slot], slot_comp[read_slot]};
      read_last <= read_beat == 4'd15;
    end
  end

  // bank outputs go straight into a register at each macro
  logic [BANKS-1:0][63:0] capture_data;
  logic                   capture_valid;
  logic [1:0]             capture_bank;
  logic [2:0]             capture_user;
  logic                   capture_last;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capture_data <= '0;
      capture_valid <= 1'b0;
      capture_bank <= '0;
      capture_user <= '0;
      capture_last <= 1'b0;
    end else begin
      capture_data <= bank_rdata;
      capture_valid <= read_valid;
      capture_bank <= read_bank;
      capture_user <= read_user;
      capture_last <= read_last;
    end
  end

  jdec_beat_buffer u_out (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .port_block    (port_block),
    .push          (capture_valid),
    .push_data     (capture_data[capture_bank]),
    .push_user     (capture_user),
    .push_last     (capture_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .taken         (taken)
  );

  // Beats read and not yet taken, counted without m_axis_tready so the port's input stays
  // off the bank address path. Four cover the read, the capture and the buffer at full rate.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + {2'd0, read_go} - {2'd0, taken};
    end
  end

  // blocks out
  logic [19:0] blocks_taken;
  logic [2:0]  settle;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      blocks_taken <= '0;
      settle <= '0;
      block_out <= 1'b0;
      all_blocks_out <= 1'b0;
    end else begin
      block_out <= taken && m_axis_tlast;
      if (scan_start) begin
        blocks_taken <= '0;
      end else if (block_out) begin
        blocks_taken <= blocks_taken + 20'd1;
      end

      // total_blocks is built over the cycles after the start, so the compare waits
      if (scan_start) begin
        settle <= 3'd7;
      end else if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
      all_blocks_out <= settle == 3'd0 && !scan_start && blocks_taken == total_blocks;
    end
  end

  // checks
  logic [LANES-1:0] competing;
  logic [LANES-1:0] release_start;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      competing[i] = clear_valid || (head_taken & ~(LANES'(1) << i)) != '0;
      release_start[i] = drn_valid[i] && drn_last[i] && drn_block[i] == read_slot
                         && read_beat == 4'd0 && pending == 3'd0;
    end
  end

  // A block that is next in order must show its beat 0 six cycles after its last coefficient
  // reached the boundary register, unless another write or a clear met it in cycles 1 and 2.
  // The release check waits for banks_ready, which stays low long after a reset.
  for (genvar i = 0; i < LANES; i++) begin : g_slot_check
    slot_free: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
      !head_taken[i] || !complete[head_slot[i]]);
  end
  release_within_six: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    !banks_ready || port_block || m_axis_tvalid
    || ($past(release_start, 6) & $past(~queued & ~competing, 5) & $past(~competing, 4)) == '0);
  head_flag: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    head_ready == complete[read_slot]);
  read_clear_apart: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    !read_go || !clear_valid || read_beat[1:0] != clear_bank);
  drain_after_wipe: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
    drn_valid == '0 || banks_ready);

endmodule
