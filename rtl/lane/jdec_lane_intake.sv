module jdec_lane_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [2:0]  in_bytes,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_skip,
  input  logic [19:0] in_block,
  input  logic [19:0] in_count,
  output logic        buf_wr_en,
  output logic [8:0]  buf_wr_addr,
  output logic [31:0] buf_wr_data,
  output logic [9:0]  write_pointer,
  output logic        head_end_known,
  output logic [8:0]  head_end_address,
  output logic [2:0]  head_end_bytes,
  input  logic        ivl_start,
  input  logic        word_read,
  input  logic        interval_flushed,
  output logic        ivl_ready,
  output logic [19:0] ivl_block,
  output logic [19:0] ivl_count,
  output logic        ivl_skip,
  output logic        ivl_word_credit,
  output logic        ivl_desc_credit
);

  logic [19:0] desc_block [16];
  logic [19:0] desc_count [16];
  logic        desc_skip [16];
  logic [8:0]  desc_end_address [16];
  logic [2:0]  desc_end_bytes [16];

  logic [4:0]  head;
  logic [4:0]  tail;
  logic [3:0]  newest;
  logic [3:0]  end_slot;
  logic        tail_open;
  logic        head_taken;
  logic        empty;

  // interval words go to the buffer as they come
  assign buf_wr_en = in_valid;
  assign buf_wr_addr = write_pointer[8:0];
  assign buf_wr_data = in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (in_valid) begin
      write_pointer <= write_pointer + 10'd1;
    end
  end

  // descriptor queue
  assign empty = head == tail;
  assign newest = tail[3:0] - 4'd1;
  assign end_slot = in_first ? tail[3:0] : newest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        desc_block[i] <= '0;
        desc_count[i] <= '0;
        desc_skip[i] <= 1'b0;
        desc_end_address[i] <= '0;
        desc_end_bytes[i] <= '0;
      end
    end else if (in_valid) begin
      if (in_first) begin
        desc_block[tail[3:0]] <= in_block;
        desc_count[tail[3:0]] <= in_count;
        desc_skip[tail[3:0]] <= in_skip;
      end
      if (in_last) begin
        desc_end_address[end_slot] <= write_pointer[8:0];
        desc_end_bytes[end_slot] <= in_bytes;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      tail_open <= 1'b0;
      head_taken <= 1'b0;
    end else begin
      if (in_valid && in_first) begin
        tail <= tail + 5'd1;
      end
      if (in_valid) begin
        tail_open <= in_last ? 1'b0 : (tail_open || in_first);
      end
      if (interval_flushed) begin
        head <= head + 5'd1;
        head_taken <= 1'b0;
      end else if (ivl_start) begin
        head_taken <= 1'b1;
      end
    end
  end

  // head descriptor
  assign ivl_ready = !empty && !head_taken;
  assign ivl_block = desc_block[head[3:0]];
  assign ivl_count = desc_count[head[3:0]];
  assign ivl_skip = desc_skip[head[3:0]];
  assign head_end_known = !(tail_open && (head[3:0] == newest));
  assign head_end_address = desc_end_address[head[3:0]];
  assign head_end_bytes = desc_end_bytes[head[3:0]];

  // credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ivl_word_credit <= 1'b0;
      ivl_desc_credit <= 1'b0;
    end else begin
      ivl_word_credit <= word_read;
      ivl_desc_credit <= interval_flushed;
    end
  end

endmodule
