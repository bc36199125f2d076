module jdec_coef_writer (
  input  logic                  clk,
  input  logic                  rst_n,

  // interval from the front end
  input  logic                  ivl_ready,
  input  logic [19:0]           ivl_block,
  input  logic [19:0]           ivl_count,
  input  logic                  ivl_skip,
  input  logic                  front_idle,
  output logic                  ivl_start,
  output logic                  ivl_finish,

  // decoder control
  output logic                  dec_start,
  output logic [1:0]            blk_comp,
  output logic [1:0]            blk_next_comp,
  output logic                  blk_open,
  output logic [19:0]           blocks_left,

  // scan layout
  input  logic [2:0][2:0]       cfg_comp_blocks,
  input  logic [1:0]            cfg_last_component,

  // decoder items
  input  logic                  coef_valid,
  input  logic                  coef_dc,
  input  logic [5:0]            coef_k,
  input  logic [15:0]           coef_value,
  input  logic                  blk_done,
  input  logic                  dec_error,
  input  logic                  dec_short,
  input  logic                  dec_wait,

  // block buffer write port
  output logic                  buf_wr_en,
  output logic [8:0]            buf_wr_addr,
  output logic [15:0]           buf_wr_data,

  // block slots
  output logic [7:0]            slot_full,
  output logic [7:0][63:0]      slot_mask,
  output logic [7:0][19:0]      slot_block,
  output logic [7:0][1:0]       slot_comp,
  output logic [7:0]            slot_error,
  input  logic [2:0]            drain_slot,
  input  logic                  drain_free,

  // status
  output logic                  writer_idle,
  output logic                  sts_busy,
  output logic                  sts_err_code,
  output logic                  sts_err_short
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE,
    LOAD,
    RUN,
    FILL
  } state_t;

  state_t      state;
  logic [2:0]  write_slot;
  logic [19:0] block_number;
  logic        last_block;
  logic [1:0]  next_index;
  logic        skip_held;
  logic [2:0][15:0] predictor;
  logic        finish_pending;
  logic [2:0]  finish_slot;
  logic        finish_written;
  logic [2:0]  written_slot;

  // zigzag index to natural position
  function automatic logic [5:0] natural_position(input logic [5:0] k);
    case (k)
      6'd0:  natural_position = 6'd0;
      6'd1:  natural_position = 6'd1;
      6'd2:  natural_position = 6'd8;
      6'd3:  natural_position = 6'd16;
      6'd4:  natural_position = 6'd9;
      6'd5:  natural_position = 6'd2;
      6'd6:  natural_position = 6'd3;
      6'd7:  natural_position = 6'd10;
      6'd8:  natural_position = 6'd17;
      6'd9:  natural_position = 6'd24;
      6'd10: natural_position = 6'd32;
      6'd11: natural_position = 6'd25;
      6'd12: natural_position = 6'd18;
      6'd13: natural_position = 6'd11;
      6'd14: natural_position = 6'd4;
      6'd15: natural_position = 6'd5;
      6'd16: natural_position = 6'd12;
      6'd17: natural_position = 6'd19;
      6'd18: natural_position = 6'd26;
      6'd19: natural_position = 6'd33;
      6'd20: natural_position = 6'd40;
      6'd21: natural_position = 6'd48;
      6'd22: natural_position = 6'd41;
      6'd23: natural_position = 6'd34;
      6'd24: natural_position = 6'd27;
      6'd25: natural_position = 6'd20;
      6'd26: natural_position = 6'd13;
      6'd27: natural_position = 6'd6;
      6'd28: natural_position = 6'd7;
      6'd29: natural_position = 6'd14;
      6'd30: natural_position = 6'd21;
      6'd31: natural_position = 6'd28;
      6'd32: natural_position = 6'd35;
      6'd33: natural_position = 6'd42;
      6'd34: natural_position = 6'd49;
      6'd35: natural_position = 6'd56;
      6'd36: natural_position = 6'd57;
      6'd37: natural_position = 6'd50;
      6'd38: natural_position = 6'd43;
      6'd39: natural_position = 6'd36;
      6'd40: natural_position = 6'd29;
      6'd41: natural_position = 6'd22;
      6'd42: natural_position = 6'd15;
      6'd43: natural_position = 6'd23;
      6'd44: natural_position = 6'd30;
      6'd45: natural_position = 6'd37;
      6'd46: natural_position = 6'd44;
      6'd47: natural_position = 6'd51;
      6'd48: natural_position = 6'd58;
      6'd49: natural_position = 6'd59;
      6'd50: natural_position = 6'd52;
      6'd51: natural_position = 6'd45;
      6'd52: natural_position = 6'd38;
      6'd53: natural_position = 6'd31;
      6'd54: natural_position = 6'd39;
      6'd55: natural_position = 6'd46;
      6'd56: natural_position = 6'd53;
      6'd57: natural_position = 6'd60;
      6'd58: natural_position = 6'd61;
      6'd59: natural_position = 6'd54;
      6'd60: natural_position = 6'd47;
      6'd61: natural_position = 6'd55;
      6'd62: natural_position = 6'd62;
      default: natural_position = 6'd63;
    endcase
  endfunction

  // interval events
  logic take;
  logic running;
  logic filling;
  logic error_event;
  logic block_end;
  logic fill_block;
  logic next_slot_free;
  logic [2:0] following_slot;

  assign running = state == RUN;
  assign filling = state == FILL;
  assign following_slot = write_slot + 3'd1;
  assign next_slot_free = ~slot_full[following_slot];

  // a new interval waits for a free slot so that its first block can always start
  assign take = (state == IDLE) && !ivl_finish && front_idle && ivl_ready && !slot_full[write_slot];

  assign error_event = running && (dec_error || dec_short);
  assign block_end = running && blk_done && !error_event;
  assign fill_block = filling && !slot_full[write_slot];

  // A decoder may start the next block before its blk_done for this one arrives, so a block
  // stays open only while the slot after it is free as well. blk_open must not depend on the
  // decoder outputs of the same cycle, which can themselves depend on it.
  assign blk_open = running && !slot_full[write_slot] && (last_block || next_slot_free);

  assign sts_busy = running && !dec_wait;
  assign sts_err_code = error_event && !dec_short;
  assign sts_err_short = error_event && dec_short;
  assign writer_idle = (state == IDLE) && !finish_pending && !finish_written;

  // next block of the mcu layout
  logic [2:0] next_comp_blocks;
  logic [1:0] step_comp;
  logic [1:0] step_index;

  always_comb begin
    case (blk_next_comp)
      2'd1: next_comp_blocks = cfg_comp_blocks[1];
      2'd2: next_comp_blocks = cfg_comp_blocks[2];
      default: next_comp_blocks = cfg_comp_blocks[0];
    endcase
  end

  always_comb begin
    if ({1'b0, next_index} + 3'd1 < next_comp_blocks) begin
      step_comp = blk_next_comp;
      step_index = next_index + 2'd1;
    end else if (blk_next_comp == cfg_last_component) begin
      step_comp = 2'd0;
      step_index = 2'd0;
    end else begin
      step_comp = blk_next_comp + 2'd1;
      step_index = 2'd0;
    end
  end

  logic [1:0] first_next_comp;

  always_comb begin
    if (cfg_comp_blocks[0] > 3'd1) begin
      first_next_comp = 2'd0;
    end else if (cfg_last_component == 2'd0) begin
      first_next_comp = 2'd0;
    end else begin
      first_next_comp = 2'd1;
    end
  end

  // interval control
  logic advance;

  assign advance = block_end || fill_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ivl_start <= 1'b0;
      dec_start <= 1'b0;
      ivl_finish <= 1'b0;
      skip_held <= 1'b0;
      block_number <= '0;
      blocks_left <= '0;
      last_block <= 1'b0;
      blk_comp <= 2'd0;
      blk_next_comp <= 2'd0;
      next_index <= 2'd0;
      write_slot <= 3'd0;
    end else begin
      ivl_start <= take;
      dec_start <= (state == TAKE) && !skip_held;
      ivl_finish <= 1'b0;

      case (state)
        IDLE: begin
          if (take) begin
            state <= TAKE;
            skip_held <= ivl_skip;
            block_number <= ivl_block;
            blocks_left <= ivl_count;
            last_block <= ivl_count == 20'd1;
            blk_comp <= 2'd0;
            blk_next_comp <= first_next_comp;
            next_index <= (cfg_comp_blocks[0] > 3'd1) ? 2'd1 : 2'd0;
          end
        end
        TAKE: begin
          if (skip_held) begin
            state <= FILL;
            ivl_finish <= 1'b1;
          end else begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= RUN;
        end
        RUN: begin
          if (error_event) begin
            state <= FILL;
            ivl_finish <= 1'b1;
          end else if (block_end && last_block) begin
            state <= IDLE;
            ivl_finish <= 1'b1;
          end
        end
        FILL: begin
          if (fill_block && last_block) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (advance) begin
        write_slot <= following_slot;
        block_number <= block_number + 20'd1;
        blocks_left <= blocks_left - 20'd1;
        last_block <= blocks_left == 20'd2;
        blk_comp <= blk_next_comp;
        blk_next_comp <= step_comp;
        next_index <= step_index;
      end
    end
  end

  // item capture
  // The arithmetic decoder sends its items straight from its decision logic, so they are
  // registered here before the dc sum and the de-zigzag.
  logic        item;
  logic        item_valid;
  logic        item_dc;
  logic [5:0]  item_k;
  logic [15:0] item_value;
  logic [2:0]  item_slot;
  logic [1:0]  item_comp;

  assign item = running && coef_valid && !error_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      item_dc <= 1'b0;
      item_k <= '0;
      item_value <= '0;
      item_slot <= '0;
      item_comp <= '0;
    end else begin
      item_valid <= item;
      if (item) begin
        item_dc <= coef_dc;
        item_k <= coef_k;
        item_value <= coef_value;
        item_slot <= write_slot;
        item_comp <= blk_comp;
      end
    end
  end

  // dc prediction and block buffer write
  logic [5:0]  item_position;
  logic [15:0] item_predictor;
  logic [15:0] dc_value;

  always_comb begin
    case (item_comp)
      2'd1: item_predictor = predictor[1];
      2'd2: item_predictor = predictor[2];
      default: item_predictor = predictor[0];
    endcase
  end

  assign item_position = natural_position(item_k);
  assign dc_value = item_predictor + item_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predictor <= '0;
      buf_wr_en <= 1'b0;
      buf_wr_addr <= '0;
      buf_wr_data <= '0;
    end else begin
      buf_wr_en <= item_valid;
      if (item_valid) begin
        buf_wr_addr <= {item_slot, item_position};
        buf_wr_data <= item_dc ? dc_value : item_value;
      end
      if (take) begin
        predictor <= '0;
      end else if (item_valid && item_dc) begin
        for (int c = 0; c < 3; c++) begin
          if (item_comp == 2'(c)) begin
            predictor[c] <= dc_value;
          end
        end
      end
    end
  end

  // slot flags and metadata
  // A finished slot is marked full two cycles after its end, when its last item has been
  // written, so that the drain never reads a position in the cycle the block buffer writes it.
  logic [63:0] item_bit;

  always_comb begin
    item_bit = '0;
    item_bit[item_position] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_pending <= 1'b0;
      finish_slot <= 3'd0;
      finish_written <= 1'b0;
      written_slot <= 3'd0;
      slot_full <= '0;
      slot_mask <= '0;
      slot_block <= '0;
      slot_comp <= '0;
      slot_error <= '0;
    end else begin
      finish_pending <= advance;
      finish_slot <= write_slot;
      finish_written <= finish_pending;
      written_slot <= finish_slot;

      for (int s = 0; s < 8; s++) begin
        if (finish_written && written_slot == 3'(s)) begin
          slot_full[s] <= 1'b1;
        end else if (drain_free && drain_slot == 3'(s)) begin
          slot_full[s] <= 1'b0;
        end

        if ((fill_block && write_slot == 3'(s)) || (drain_free && drain_slot == 3'(s))) begin
          slot_mask[s] <= '0;
        end else if (item_valid && item_slot == 3'(s)) begin
          slot_mask[s] <= slot_mask[s] | item_bit;
        end

        if (advance && write_slot == 3'(s)) begin
          slot_block[s] <= block_number;
          slot_comp[s] <= blk_comp;
          slot_error[s] <= filling;
        end
      end
    end
  end

  // protocol checks
  item_has_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(running && coef_valid) || !slot_full[write_slot]);
  free_of_full_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !drain_free || slot_full[drain_slot]);

endmodule
