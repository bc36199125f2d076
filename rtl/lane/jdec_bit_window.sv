module jdec_bit_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_arith,
  input  logic        ivl_start,
  input  logic        ivl_finish,
  input  logic [9:0]  write_pointer,
  input  logic        head_end_known,
  input  logic [8:0]  head_end_address,
  input  logic [2:0]  head_end_bytes,
  output logic        buf_rd_en,
  output logic [8:0]  buf_rd_addr,
  input  logic [31:0] buf_rd_data,
  output logic        word_read,
  output logic        interval_flushed,
  output logic        front_idle,
  input  logic [4:0]  win_shift,
  output logic [31:0] win_bits,
  output logic        win_valid,
  output logic        win_over
);

  localparam int WIDTH = 80;
  localparam int FILL_LIMIT = WIDTH - 32;

  logic             loading;
  logic             flushing;
  logic [9:0]       read_pointer;
  logic             end_read;
  logic             available;
  logic             at_end;
  logic             issue;
  logic             advance;

  logic             read_pending;
  logic             read_last;
  logic [2:0]       read_bytes;
  logic [31:0]      fetched;
  logic             fetched_valid;
  logic             fetched_last;
  logic [2:0]       fetched_bytes;
  logic             last_was_ff;

  logic [7:0]       fetched_byte [4];
  logic [3:0]       keep;
  logic [31:0]      packed_data;
  logic [5:0]       packed_bits;
  logic [31:0]      padding;
  logic [31:0]      queued_data;
  logic             carry_next;

  logic [1:0]       queue_valid;
  logic [31:0]      queue_data [2];
  logic [5:0]       queue_bits [2];
  logic             queue_last [2];
  logic [2:0]       held;
  logic             queue_room;
  logic             pop;
  logic             push;

  logic [WIDTH-1:0] stored;
  logic [6:0]       stored_count;
  logic [4:0]       pending_shift;
  logic             tail;
  logic [6:0]       stored_real;
  logic             stored_over;

  logic [WIDTH-1:0] window;
  logic [6:0]       count;
  logic [6:0]       real_bits;
  logic             over;

  logic             room;
  logic             fill;
  logic [31:0]      fill_word;
  logic [5:0]       fill_bits;
  logic [WIDTH-1:0] fill_vector;
  logic             end_in_window;

  assign win_bits = window[WIDTH-1 -: 32];
  assign win_valid = count >= 7'd32;
  assign win_over = over;
  assign front_idle = !loading && !flushing;

  // buffer reads
  assign available = read_pointer != write_pointer;
  assign at_end = head_end_known && (read_pointer[8:0] == head_end_address);
  assign held = 3'(queue_valid[0]) + 3'(queue_valid[1]) + 3'(fetched_valid) + 3'(read_pending);
  assign queue_room = (held <= 3'd1) || ((held == 3'd2) && pop);
  assign issue = loading && !end_read && available && queue_room;
  assign advance = issue || (flushing && !end_read && available);
  assign buf_rd_en = issue;
  assign buf_rd_addr = read_pointer[8:0];
  assign word_read = advance;
  assign interval_flushed = flushing && end_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      flushing <= 1'b0;
      read_pointer <= '0;
      end_read <= 1'b0;
    end else begin
      if (advance) begin
        read_pointer <= read_pointer + 10'd1;
      end
      if (ivl_start) begin
        loading <= 1'b1;
        end_read <= 1'b0;
      end else if (advance && at_end) begin
        end_read <= 1'b1;
      end
      if (ivl_finish) begin
        loading <= 1'b0;
        flushing <= 1'b1;
      end else if (interval_flushed) begin
        flushing <= 1'b0;
      end
    end
  end

  // read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_last <= 1'b0;
      read_bytes <= '0;
      fetched_valid <= 1'b0;
      fetched_last <= 1'b0;
      fetched_bytes <= '0;
    end else begin
      read_pending <= issue && !ivl_finish;
      read_last <= at_end;
      read_bytes <= at_end ? head_end_bytes : 3'd4;
      fetched_valid <= read_pending && !ivl_finish;
      fetched_last <= read_last;
      fetched_bytes <= read_bytes;
    end
  end

  // the macro output goes straight into this register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched <= '0;
    end else begin
      fetched <= buf_rd_data;
    end
  end

  // drop the stuffed zero after ff and pack the bytes
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      fetched_byte[i] = fetched[8*i +: 8];
    end
    for (int i = 0; i < 4; i++) begin
      keep[i] = (3'(i) < fetched_bytes);
      if (fetched_byte[i] == 8'h00) begin
        if (i == 0) begin
          keep[i] = keep[i] && !last_was_ff;
        end else begin
          keep[i] = keep[i] && (fetched_byte[i-1] != 8'hFF);
        end
      end
    end
    packed_data = '0;
    packed_bits = '0;
    for (int i = 0; i < 4; i++) begin
      if (keep[i]) begin
        packed_data = packed_data | ({fetched_byte[i], 24'd0} >> packed_bits);
        packed_bits = packed_bits + 6'd8;
      end
    end
    carry_next = last_was_ff;
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < fetched_bytes) begin
        carry_next = (fetched_byte[i] == 8'hFF);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_was_ff <= 1'b0;
    end else if (ivl_start) begin
      last_was_ff <= 1'b0;
    end else if (fetched_valid) begin
      last_was_ff <= carry_next;
    end
  end

  // two-word queue ahead of the window
  // The last word is padded up to 32 bits as it enters the queue, so that a short last word still
  // fills the window as far as a full one would.
  assign push = fetched_valid && !ivl_finish;
  assign padding = {32{!cfg_arith}};
  assign queued_data = fetched_last ? (packed_data | (padding >> packed_bits)) : packed_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      for (int i = 0; i < 2; i++) begin
        queue_data[i] <= '0;
        queue_bits[i] <= '0;
        queue_last[i] <= 1'b0;
      end
    end else if (ivl_start || ivl_finish) begin
      queue_valid <= '0;
    end else begin
      if (pop) begin
        queue_data[0] <= queue_data[1];
        queue_bits[0] <= queue_bits[1];
        queue_last[0] <= queue_last[1];
        queue_valid <= {1'b0, queue_valid[1]};
      end
      if (push) begin
        if (pop ? queue_valid[1] : queue_valid[0]) begin
          queue_data[1] <= queued_data;
          queue_bits[1] <= packed_bits;
          queue_last[1] <= fetched_last;
          queue_valid[1] <= 1'b1;
        end else begin
          queue_data[0] <= queued_data;
          queue_bits[0] <= packed_bits;
          queue_last[0] <= fetched_last;
          queue_valid[0] <= 1'b1;
        end
      end
    end
  end

  // The shift taken in a cycle is only stored at the edge and applied to the window in the next
  // cycle, so that the late shift amount from the table ram reaches five flops instead of the whole
  // window.
  assign window = stored << pending_shift;
  assign count = stored_count - 7'(pending_shift);
  assign real_bits = (7'(pending_shift) > stored_real) ? 7'd0 : stored_real - 7'(pending_shift);
  assign over = stored_over || (tail && (7'(pending_shift) > stored_real));

  // fill below the valid bits
  assign room = stored_count <= 7'(FILL_LIMIT) + 7'(pending_shift);
  assign pop = loading && room && !tail && queue_valid[0];
  assign fill = pop || (loading && room && tail);
  assign fill_word = tail ? padding : queue_data[0];
  assign fill_bits = (tail || queue_last[0]) ? 6'd32 : queue_bits[0];
  assign fill_vector = fill ? ({fill_word, {(WIDTH-32){1'b0}}} >> count) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      stored_count <= '0;
      pending_shift <= '0;
    end else if (ivl_start || ivl_finish) begin
      stored <= '0;
      stored_count <= '0;
      pending_shift <= '0;
    end else begin
      stored <= window | fill_vector;
      stored_count <= count + (fill ? 7'(fill_bits) : 7'd0);
      pending_shift <= win_shift;
    end
  end

  // bits past the last byte
  assign end_in_window = pop && queue_last[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= 1'b0;
      stored_real <= '0;
      stored_over <= 1'b0;
    end else if (ivl_start || ivl_finish) begin
      tail <= 1'b0;
      stored_real <= '0;
      stored_over <= 1'b0;
    end else begin
      stored_over <= over;
      if (end_in_window) begin
        tail <= 1'b1;
        stored_real <= count + 7'(queue_bits[0]);
      end else begin
        stored_real <= real_bits;
      end
    end
  end

endmodule
