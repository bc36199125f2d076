module jdec_dispatcher (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        scan_start,
  input  logic [1:0]  cfg_components,
  input  logic [19:0] cfg_mcu_count,
  input  logic [15:0] cfg_restart,
  input  logic [2:0]  cfg_comp_blocks0,
  input  logic [2:0]  cfg_comp_blocks1,
  input  logic [2:0]  cfg_comp_blocks2,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic [31:0] word_data,
  input  logic [2:0]  word_bytes,
  input  logic        word_first,
  input  logic        word_last,
  input  logic [2:0]  word_lost,
  input  logic        word_end,
  input  logic        word_truncated,

  output logic [3:0]  ivl_valid,
  output logic [31:0] ivl_data,
  output logic [2:0]  ivl_bytes,
  output logic        ivl_first,
  output logic        ivl_last,
  output logic        ivl_skip,
  output logic [19:0] ivl_block,
  output logic [19:0] ivl_count,
  input  logic [3:0]  ivl_word_credit,
  input  logic [3:0]  ivl_desc_credit,
  input  logic [3:0]  sts_busy,

  output logic [31:0] lane_busy_count0,
  output logic [31:0] lane_busy_count1,
  output logic [31:0] lane_busy_count2,
  output logic [31:0] lane_busy_count3,
  output logic [19:0] total_blocks,

  output logic        err_truncated,
  output logic        err_extra
);

  // scan geometry

  logic [2:0]  setup_count;
  logic [3:0]  mcu_blocks;
  logic [19:0] scan_blocks;
  logic [19:0] restart_blocks;
  logic [19:0] interval_blocks;
  logic [19:0] blocks_left;
  logic [20:0] blocks_surplus;
  logic        final_interval;
  logic        intervals_left;
  logic [19:0] block_next;
  logic [19:0] this_count;
  logic [20:0] surplus_next;
  logic        advance;

  assign total_blocks = scan_blocks;
  assign this_count = final_interval ? blocks_left : interval_blocks;
  assign surplus_next = blocks_surplus - {1'b0, interval_blocks};

  // the two products are built by shift and add over four cycles after the
  // start, while the scanner fills, so no multiplier sits in a cycle
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      setup_count <= '0;
      mcu_blocks <= '0;
      scan_blocks <= '0;
      restart_blocks <= '0;
    end else if (scan_start) begin
      setup_count <= 3'd7;
      mcu_blocks <= {1'b0, cfg_comp_blocks0}
                  + ((cfg_components != 2'd0) ? {1'b0, cfg_comp_blocks1} : 4'd0)
                  + ((cfg_components[1]) ? {1'b0, cfg_comp_blocks2} : 4'd0);
      scan_blocks <= '0;
      restart_blocks <= '0;
    end else if (setup_count != 3'd0) begin
      setup_count <= setup_count - 3'd1;
      if (setup_count >= 3'd4) begin
        scan_blocks <= {scan_blocks[18:0], 1'b0} + (mcu_blocks[3] ? cfg_mcu_count : 20'd0);
        restart_blocks <= {restart_blocks[18:0], 1'b0} + (mcu_blocks[3] ? {4'd0, cfg_restart} : 20'd0);
        mcu_blocks <= {mcu_blocks[2:0], 1'b0};
      end
    end
  end

  // blocks_surplus holds the blocks beyond the next interval, so the next
  // count and the final flag need no compare on the dispatch path
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      interval_blocks <= '0;
      blocks_left <= '0;
      blocks_surplus <= '0;
      final_interval <= 1'b0;
      intervals_left <= 1'b0;
      block_next <= '0;
    end else if (scan_start) begin
      blocks_left <= '0;
      intervals_left <= 1'b0;
      block_next <= '0;
    end else if (setup_count == 3'd3) begin
      interval_blocks <= (cfg_restart == 16'd0) ? scan_blocks : restart_blocks;
      blocks_left <= scan_blocks;
    end else if (setup_count == 3'd2) begin
      blocks_surplus <= {1'b0, blocks_left} - {1'b0, interval_blocks};
    end else if (setup_count == 3'd1) begin
      final_interval <= blocks_surplus[20] | (blocks_surplus == 21'd0);
      intervals_left <= blocks_left != 20'd0;
    end else if (advance) begin
      blocks_left <= blocks_surplus[19:0];
      blocks_surplus <= surplus_next;
      final_interval <= surplus_next[20] | (surplus_next == 21'd0);
      intervals_left <= ~final_interval;
      block_next <= block_next + this_count;
    end
  end

  // lane choice

  logic [9:0] word_credits [4];
  logic [4:0] desc_credits [4];
  logic [3:0] lane_open;
  logic [3:0] lane_has_word;
  logic [3:0] choice;
  logic       choice_ok;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_has_word[k] = word_credits[k] != 10'd0;
      lane_open[k] = lane_has_word[k] & (desc_credits[k] != 5'd0);
    end
  end

  // a lane wins when no open lane below it has as many free words and none
  // above it has more
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      choice[k] = lane_open[k];
      for (int j = 0; j < 4; j++) begin
        if ((j < k) & lane_open[j] & (word_credits[j] >= word_credits[k])) begin
          choice[k] = 1'b0;
        end
        if ((j > k) & lane_open[j] & (word_credits[j] > word_credits[k])) begin
          choice[k] = 1'b0;
        end
      end
    end
  end

  assign choice_ok = |lane_open;

  // interval sequencing

  logic       ready_state;
  logic       flushing;
  logic       discarding;
  logic [3:0] current_lane;
  logic [2:0] lost_sent;
  logic       head_word;
  logic       head_first;
  logic       lost_due;
  logic       send_skip;
  logic       send_first;
  logic       send_next;
  logic       drop_extra;
  logic       take_end;
  logic       send;
  logic [3:0] send_lane;

  assign ready_state = setup_count == 3'd0;
  assign head_word = ready_state & ~flushing & word_valid & ~word_end;
  assign head_first = head_word & word_first;
  assign lost_due = lost_sent != word_lost;

  assign send_skip = choice_ok & intervals_left & (flushing | (head_first & lost_due));
  assign send_first = choice_ok & intervals_left & head_first & ~lost_due;
  assign drop_extra = head_word & ((word_first & ~intervals_left) | (~word_first & discarding));
  assign send_next = head_word & ~word_first & ~discarding & (|(current_lane & lane_has_word));
  assign take_end = ready_state & ~flushing & word_valid & word_end;

  assign word_ready = send_first | send_next | drop_extra | take_end;
  assign advance = send_skip | send_first;
  assign send = advance | send_next;
  assign send_lane = send_next ? current_lane : choice;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flushing <= 1'b0;
      discarding <= 1'b0;
      current_lane <= '0;
      lost_sent <= '0;
      err_truncated <= 1'b0;
      err_extra <= 1'b0;
    end else if (scan_start) begin
      flushing <= 1'b0;
      discarding <= 1'b0;
      current_lane <= '0;
      lost_sent <= '0;
      err_truncated <= 1'b0;
      err_extra <= 1'b0;
    end else begin
      err_truncated <= take_end & (word_truncated | intervals_left);
      err_extra <= drop_extra & word_first;
      if (take_end & intervals_left) begin
        flushing <= 1'b1;
      end else if (flushing & ~intervals_left) begin
        flushing <= 1'b0;
      end
      if (drop_extra) begin
        discarding <= ~word_last;
      end
      if (send_first) begin
        current_lane <= choice;
      end
      if (send_skip & ~flushing) begin
        lost_sent <= lost_sent + 3'd1;
      end else if (send_first | (drop_extra & word_first)) begin
        lost_sent <= 3'd0;
      end
    end
  end

  // lane port registers

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ivl_valid <= '0;
    end else begin
      ivl_valid <= send ? send_lane : 4'd0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ivl_data <= '0;
      ivl_bytes <= '0;
      ivl_first <= 1'b0;
      ivl_last <= 1'b0;
      ivl_skip <= 1'b0;
      ivl_block <= '0;
      ivl_count <= '0;
    end else if (send) begin
      ivl_data <= send_skip ? 32'd0 : word_data;
      ivl_bytes <= send_skip ? 3'd0 : word_bytes;
      ivl_first <= advance;
      ivl_last <= send_skip | word_last;
      ivl_skip <= send_skip;
      if (advance) begin
        ivl_block <= block_next;
        ivl_count <= this_count;
      end
    end
  end

  // credits

  logic [3:0] desc_spend;

  assign desc_spend = advance ? choice : 4'd0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int k = 0; k < 4; k++) begin
        word_credits[k] <= 10'd512;
        desc_credits[k] <= 5'd16;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (send & send_lane[k] & ~ivl_word_credit[k]) begin
          word_credits[k] <= word_credits[k] - 10'd1;
        end else if (~(send & send_lane[k]) & ivl_word_credit[k]) begin
          word_credits[k] <= word_credits[k] + 10'd1;
        end
        if (desc_spend[k] & ~ivl_desc_credit[k]) begin
          desc_credits[k] <= desc_credits[k] - 5'd1;
        end else if (~desc_spend[k] & ivl_desc_credit[k]) begin
          desc_credits[k] <= desc_credits[k] + 5'd1;
        end
      end
    end
  end

  // busy counters

  // sts_busy is taken into a register first because it arrives from the
  // lanes' boundary registers across the spine
  logic [3:0]  busy_seen;
  logic [31:0] busy_count [4];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy_seen <= '0;
    end else begin
      busy_seen <= sts_busy;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int k = 0; k < 4; k++) begin
        busy_count[k] <= '0;
      end
    end else if (scan_start) begin
      for (int k = 0; k < 4; k++) begin
        busy_count[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (busy_seen[k]) begin
          busy_count[k] <= busy_count[k] + 32'd1;
        end
      end
    end
  end

  assign lane_busy_count0 = busy_count[0];
  assign lane_busy_count1 = busy_count[1];
  assign lane_busy_count2 = busy_count[2];
  assign lane_busy_count3 = busy_count[3];

  // a lane that returns more credits than it was given has lost track of its
  // buffer, and nothing downstream would notice
  for (genvar k = 0; k < 4; k++) begin : g_credit_check
    assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) word_credits[k] <= 10'd512);
    assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) desc_credits[k] <= 5'd16);
  end

endmodule
