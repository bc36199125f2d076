module jdec_marker_scanner (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        scan_start,
  input  logic        port_block,

  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data,
  output logic [2:0]  word_bytes,
  output logic        word_first,
  output logic        word_last,
  output logic [2:0]  word_lost,
  output logic        word_end,
  output logic        word_truncated,

  output logic        first_beat,
  output logic        stream_ended,
  output logic        err_marker,
  output logic        err_restart
);

  // input beat buffer

  logic        port_open;
  logic        beat_seen;
  logic        beat_taken;
  logic        head_valid;
  logic [31:0] head_data;
  logic [3:0]  head_keep;
  logic        head_last;
  logic        spare_valid;
  logic [31:0] spare_data;
  logic [3:0]  spare_keep;
  logic        spare_last;
  logic        head_pop;
  logic        head_load;

  // tready comes straight from flops to meet the port's output budget
  assign s_axis_tready = port_open & ~spare_valid & ~port_block;
  assign beat_taken = s_axis_tvalid & s_axis_tready;
  assign head_load = head_pop | ~head_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_open <= 1'b0;
      beat_seen <= 1'b0;
      first_beat <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (scan_start) begin
      port_open <= 1'b1;
      beat_seen <= 1'b0;
      first_beat <= 1'b0;
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (beat_taken & s_axis_tlast) begin
        port_open <= 1'b0;
      end
      if (beat_taken) begin
        beat_seen <= 1'b1;
      end
      first_beat <= beat_taken & ~beat_seen;
      if (head_load) begin
        head_valid <= spare_valid | beat_taken;
        spare_valid <= 1'b0;
      end else if (beat_taken) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_data <= '0;
      head_keep <= '0;
      head_last <= 1'b0;
      spare_data <= '0;
      spare_keep <= '0;
      spare_last <= 1'b0;
    end else begin
      if (head_load & spare_valid) begin
        head_data <= spare_data;
        head_keep <= spare_keep;
        head_last <= spare_last;
      end else if (head_load & beat_taken) begin
        head_data <= s_axis_tdata;
        head_keep <= s_axis_tkeep;
        head_last <= s_axis_tlast;
      end
      if (~head_load & beat_taken) begin
        spare_data <= s_axis_tdata;
        spare_keep <= s_axis_tkeep;
        spare_last <= s_axis_tlast;
      end
    end
  end

  // byte layer

  logic [3:0] done_mask;
  logic       carry_ff;
  logic       discard;
  logic [2:0] expected_index;

  logic [3:0] live;
  logic [3:0] take;
  logic [3:0] stop;
  logic [3:0] emit_one;
  logic [3:0] emit_pair;
  logic [3:0] unexpected;
  logic [3:0] through_stop;
  logic       prev_ff;
  logic       stop_seen;
  logic       stop_restart;
  logic [2:0] stop_index;
  logic       rest_live;
  logic [7:0] code;
  logic [2:0] offset [4];
  logic [2:0] byte_count;
  logic [39:0] packed_bytes;

  always_comb begin
    prev_ff = carry_ff;
    stop_seen = 1'b0;
    stop_restart = 1'b0;
    stop_index = 3'd0;
    byte_count = 3'd0;
    for (int j = 0; j < 4; j++) begin
      code = head_data[8*j +: 8];
      live[j] = head_keep[j] & ~done_mask[j] & ~discard;
      take[j] = live[j] & ~stop_seen;
      stop[j] = 1'b0;
      unexpected[j] = 1'b0;
      emit_one[j] = take[j] & ~prev_ff & (code != 8'hFF);
      emit_pair[j] = take[j] & prev_ff & (code == 8'h00);
      offset[j] = byte_count;
      through_stop[j] = ~stop_seen;
      if (take[j] & prev_ff & (code != 8'hFF) & (code != 8'h00)) begin
        if (code[7:3] == 5'b11010) begin
          stop[j] = 1'b1;
          stop_restart = 1'b1;
          stop_index = code[2:0];
        end else if (code == 8'hD9) begin
          stop[j] = 1'b1;
        end else begin
          unexpected[j] = 1'b1;
        end
      end
      if (emit_pair[j]) begin
        byte_count = byte_count + 3'd2;
      end else if (emit_one[j]) begin
        byte_count = byte_count + 3'd1;
      end
      if (live[j]) begin
        prev_ff = (code == 8'hFF);
      end
      stop_seen = stop_seen | stop[j];
    end
  end

  // a stuffed zero lands in the slot after its FF, so that slot needs no term
  always_comb begin
    packed_bytes = '0;
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 5; k++) begin
        if (emit_one[j] & (offset[j] == 3'(k))) begin
          packed_bytes[8*k +: 8] = packed_bytes[8*k +: 8] | head_data[8*j +: 8];
        end
        if (emit_pair[j] & (offset[j] == 3'(k))) begin
          packed_bytes[8*k +: 8] = 8'hFF;
        end
      end
    end
  end

  assign rest_live = |(live & ~take);

  // framing layer

  logic       class_valid;
  logic [39:0] class_bytes;
  logic [2:0] class_count;
  logic       class_close;
  logic [2:0] class_lost;
  logic       class_end;
  logic       class_truncated;
  logic       class_free;
  logic       packer_take;
  logic       step;
  logic       step_restart;
  logic       step_eoi;
  logic       step_hold;
  logic       step_close;
  logic       step_end;
  logic       step_truncated;
  logic [2:0] step_lost;

  assign class_free = ~class_valid | packer_take;
  assign step = head_valid & class_free;
  assign step_restart = stop_seen & stop_restart;
  assign step_eoi = stop_seen & ~stop_restart;

  // a restart marker keeps the beat when bytes follow it, or when the beat
  // ends the packet, because the interval after it must still be closed
  assign step_hold = step_restart & (rest_live | head_last);
  assign head_pop = step & ~step_hold;
  assign step_close = ~discard & (stop_seen | head_last);
  assign step_end = head_last & ~step_hold;
  assign step_truncated = ~discard & ~stop_seen & head_last;
  assign step_lost = step_restart ? stop_index - expected_index : 3'd0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      done_mask <= '0;
      carry_ff <= 1'b0;
      discard <= 1'b0;
      expected_index <= '0;
      err_marker <= 1'b0;
      err_restart <= 1'b0;
    end else if (scan_start) begin
      done_mask <= '0;
      carry_ff <= 1'b0;
      discard <= 1'b0;
      expected_index <= '0;
      err_marker <= 1'b0;
      err_restart <= 1'b0;
    end else begin
      err_marker <= step & (|unexpected);
      err_restart <= step & step_restart & (step_lost != 3'd0);
      if (step) begin
        if (step_hold) begin
          done_mask <= done_mask | through_stop;
        end else begin
          done_mask <= '0;
        end
        carry_ff <= prev_ff & ~stop_seen;
        if (step_eoi) begin
          discard <= 1'b1;
        end
        if (step_restart) begin
          expected_index <= stop_index + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      class_valid <= 1'b0;
    end else if (scan_start) begin
      class_valid <= 1'b0;
    end else if (class_free) begin
      class_valid <= step & ((byte_count != 3'd0) | step_close | step_end);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      class_bytes <= '0;
      class_count <= '0;
      class_close <= 1'b0;
      class_lost <= '0;
      class_end <= 1'b0;
      class_truncated <= 1'b0;
    end else if (step) begin
      class_bytes <= packed_bytes;
      class_count <= byte_count;
      class_close <= step_close;
      class_lost <= step_lost;
      class_end <= step_end;
      class_truncated <= step_truncated;
    end
  end

  // word packer

  logic [63:0] pack_data;
  logic [3:0]  pack_fill;
  logic        close_pending;
  logic        end_pending;
  logic        truncated_pending;
  logic        next_first;
  logic [2:0]  lost_current;
  logic [2:0]  lost_next;
  logic        out_free;
  logic        has_full;
  logic        emit_word;
  logic        emit_last;
  logic        emit_end;
  logic [3:0]  fill_after;
  logic        close_after;
  logic        end_after;
  logic [63:0] pack_base;
  logic [63:0] pack_merged;

  // a full word is held until more bytes or the close arrive, so the last
  // word of an interval is never an empty word behind full ones
  assign has_full = (pack_fill >= 4'd5) | ((pack_fill == 4'd4) & (close_pending | (class_valid & (class_count != 3'd0))));
  assign emit_word = out_free & (has_full | close_pending);
  assign emit_last = close_pending & (pack_fill <= 4'd4);
  assign emit_end = out_free & ~close_pending & end_pending;
  assign close_after = close_pending & ~(emit_word & emit_last);
  assign end_after = end_pending & ~emit_end;
  assign packer_take = class_valid & (fill_after <= 4'd4) & ((fill_after + {1'b0, class_count}) <= 4'd8) & ~close_after & ~end_after;

  always_comb begin
    if (emit_word) begin
      fill_after = (pack_fill >= 4'd4) ? pack_fill - 4'd4 : 4'd0;
      pack_base = {32'd0, pack_data[63:32]};
    end else begin
      fill_after = pack_fill;
      pack_base = pack_data;
    end
  end

  // bytes above the fill level are kept at zero, so a merge is an OR
  assign pack_merged = pack_base | ({24'd0, class_bytes} << {fill_after[2:0], 3'b000});

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pack_data <= '0;
      pack_fill <= '0;
      close_pending <= 1'b0;
      end_pending <= 1'b0;
      truncated_pending <= 1'b0;
      next_first <= 1'b1;
      lost_current <= '0;
      lost_next <= '0;
    end else if (scan_start) begin
      pack_data <= '0;
      pack_fill <= '0;
      close_pending <= 1'b0;
      end_pending <= 1'b0;
      truncated_pending <= 1'b0;
      next_first <= 1'b1;
      lost_current <= '0;
      lost_next <= '0;
    end else begin
      if (packer_take) begin
        pack_data <= pack_merged;
        pack_fill <= fill_after + {1'b0, class_count};
        close_pending <= class_close;
        end_pending <= class_end;
        truncated_pending <= class_truncated;
      end else begin
        pack_data <= pack_base;
        pack_fill <= fill_after;
        close_pending <= close_after;
        end_pending <= end_after;
      end
      if (packer_take & class_close) begin
        lost_next <= class_lost;
      end
      if (emit_word) begin
        next_first <= emit_last;
      end
      if (emit_word & emit_last) begin
        lost_current <= lost_next;
      end
    end
  end

  // output word buffer

  logic        out_spare_valid;
  logic        out_load;
  logic        out_push;
  logic [31:0] push_data;
  logic [2:0]  push_bytes;
  logic        push_first;
  logic        push_last;
  logic [2:0]  push_lost;
  logic        push_end;
  logic        push_truncated;
  logic [31:0] spare_word_data;
  logic [2:0]  spare_word_bytes;
  logic        spare_word_first;
  logic        spare_word_last;
  logic [2:0]  spare_word_lost;
  logic        spare_word_end;
  logic        spare_word_truncated;

  assign out_free = ~out_spare_valid;
  assign out_push = emit_word | emit_end;
  assign out_load = ~word_valid | word_ready;
  assign push_data = pack_data[31:0];
  assign push_bytes = (pack_fill >= 4'd4) ? 3'd4 : pack_fill[2:0];
  assign push_first = next_first & emit_word;
  assign push_last = emit_last & emit_word;
  assign push_lost = lost_current;
  assign push_end = emit_end;
  assign push_truncated = truncated_pending;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_valid <= 1'b0;
      out_spare_valid <= 1'b0;
      stream_ended <= 1'b0;
    end else if (scan_start) begin
      word_valid <= 1'b0;
      out_spare_valid <= 1'b0;
      stream_ended <= 1'b0;
    end else begin
      if (out_load) begin
        word_valid <= out_spare_valid | out_push;
        out_spare_valid <= 1'b0;
      end else if (out_push) begin
        out_spare_valid <= 1'b1;
      end
      if (word_valid & word_ready & word_end) begin
        stream_ended <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      word_data <= '0;
      word_bytes <= '0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_lost <= '0;
      word_end <= 1'b0;
      word_truncated <= 1'b0;
      spare_word_data <= '0;
      spare_word_bytes <= '0;
      spare_word_first <= 1'b0;
      spare_word_last <= 1'b0;
      spare_word_lost <= '0;
      spare_word_end <= 1'b0;
      spare_word_truncated <= 1'b0;
    end else begin
      if (out_load & out_spare_valid) begin
        word_data <= spare_word_data;
        word_bytes <= spare_word_bytes;
        word_first <= spare_word_first;
        word_last <= spare_word_last;
        word_lost <= spare_word_lost;
        word_end <= spare_word_end;
        word_truncated <= spare_word_truncated;
      end else if (out_load & out_push) begin
        word_data <= push_data;
        word_bytes <= push_bytes;
        word_first <= push_first;
        word_last <= push_last;
        word_lost <= push_lost;
        word_end <= push_end;
        word_truncated <= push_truncated;
      end
      if (~out_load & out_push) begin
        spare_word_data <= push_data;
        spare_word_bytes <= push_bytes;
        spare_word_first <= push_first;
        spare_word_last <= push_last;
        spare_word_lost <= push_lost;
        spare_word_end <= push_end;
        spare_word_truncated <= push_truncated;
      end
    end
  end

endmodule
