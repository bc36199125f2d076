module jdec_lane_drain (
  input  logic                  clk,
  input  logic                  rst_n,

  // block slots
  input  logic [7:0]            slot_full,
  input  logic [7:0][63:0]      slot_mask,
  input  logic [7:0][19:0]      slot_block,
  input  logic [7:0][1:0]       slot_comp,
  input  logic [7:0]            slot_error,
  output logic [2:0]            drain_slot,
  output logic                  drain_free,

  // block buffer read port
  output logic                  buf_rd_en,
  output logic [8:0]            buf_rd_addr,
  input  logic [15:0]           buf_rd_data,

  // release and gather credits
  input  logic [19:0]           rel_limit,
  input  logic                  drn_credit,

  // drain link
  output logic                  drn_valid,
  output logic [15:0]           drn_data,
  output logic [5:0]            drn_pos,
  output logic [6:0]            drn_block,
  output logic [1:0]            drn_comp,
  output logic                  drn_error,
  output logic                  drn_last,

  output logic                  drain_idle
);

  logic [2:0]  head;
  logic [2:0]  head_next;
  logic        loaded;
  logic [63:0] remaining;
  logic [19:0] block;
  logic [1:0]  comp;
  logic        error;
  logic [20:0] limit;
  logic        started;
  logic [3:0]  group;
  logic [2:0]  credits;

  assign drain_slot = head;

  // lowest position left in the loaded block
  logic [63:0] lowest;
  logic [5:0]  position;
  logic        empty;
  logic        last;

  assign lowest = remaining & (~remaining + 64'd1);
  assign empty = remaining == '0;
  assign last = (remaining & ~lowest) == '0;

  always_comb begin
    position = 6'd0;
    for (int p = 0; p < 64; p++) begin
      position = position | ({6{lowest[p]}} & 6'(p));
    end
  end

  // one coefficient a cycle while credit lasts
  // Positions leave in increasing order, so a new group starts exactly when the current group
  // has no position left.
  logic released;
  logic new_group;
  logic send;
  logic finish;
  logic load_slot;
  logic [2:0] load_index;

  assign released = {1'b0, block} < limit;
  assign new_group = !started || remaining[4 * group +: 4] == 4'd0;
  assign send = loaded && released && (!new_group || credits != 3'd0);
  assign finish = send && last;
  assign drain_free = finish;

  assign load_index = finish ? head_next : head;
  assign load_slot = (!loaded || finish) && slot_full[load_index];

  // the address goes to the block buffer without a register to keep the credit loop short
  assign buf_rd_en = send && !empty;
  assign buf_rd_addr = {head, position};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 3'd0;
      head_next <= 3'd1;
      loaded <= 1'b0;
      remaining <= '0;
      block <= '0;
      comp <= '0;
      error <= 1'b0;
      limit <= 21'd128;
      started <= 1'b0;
      group <= 4'd0;
      credits <= 3'd4;
    end else begin
      limit <= {1'b0, rel_limit} + 21'd128;
      credits <= credits - {2'd0, send && new_group} + {2'd0, drn_credit};

      if (finish) begin
        head <= head_next;
        head_next <= head_next + 3'd1;
      end

      if (load_slot) begin
        loaded <= 1'b1;
        remaining <= slot_mask[load_index];
        block <= slot_block[load_index];
        comp <= slot_comp[load_index];
        error <= slot_error[load_index];
      end else if (finish) begin
        loaded <= 1'b0;
      end else if (send) begin
        remaining <= remaining & ~lowest;
      end

      if (send) begin
        group <= position[5:2];
        started <= !last;
      end
    end
  end

  // read pipeline
  logic        read_valid;
  logic        read_data;
  logic [5:0]  read_position;
  logic [6:0]  read_block;
  logic [1:0]  read_comp;
  logic        read_error;
  logic        read_last;
  logic        out_valid;
  logic        out_data;
  logic [15:0] out_value;
  logic [5:0]  out_position;
  logic [6:0]  out_block;
  logic [1:0]  out_comp;
  logic        out_error;
  logic        out_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_data <= 1'b0;
      read_position <= '0;
      read_block <= '0;
      read_comp <= '0;
      read_error <= 1'b0;
      read_last <= 1'b0;
      out_valid <= 1'b0;
      out_data <= 1'b0;
      out_value <= '0;
      out_position <= '0;
      out_block <= '0;
      out_comp <= '0;
      out_error <= 1'b0;
      out_last <= 1'b0;
    end else begin
      read_valid <= send;
      read_data <= !empty;
      read_position <= position;
      read_block <= block[6:0];
      read_comp <= comp;
      read_error <= error;
      read_last <= last;
      out_valid <= read_valid;
      out_data <= read_data;
      out_value <= buf_rd_data;
      out_position <= read_position;
      out_block <= read_block;
      out_comp <= read_comp;
      out_error <= read_error;
      out_last <= read_last;
    end
  end

  // a block with no written position drains one zero at position 0
  assign drn_valid = out_valid;
  assign drn_data = out_data ? out_value : 16'd0;
  assign drn_pos = out_position;
  assign drn_block = out_block;
  assign drn_comp = out_comp;
  assign drn_error = out_error;
  assign drn_last = out_last;

  assign drain_idle = slot_full == '0 && !loaded && !read_valid && !out_valid;

  credits_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credits <= 3'd4);

endmodule
