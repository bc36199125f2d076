module jdec_qm_decoder (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            cfg_arith,
  input  logic            cfg_precision12,
  input  logic [2:0]      cfg_comp_dc_table,
  input  logic [2:0]      cfg_comp_ac_table,
  input  logic [1:0][3:0] cfg_cond_l,
  input  logic [1:0][3:0] cfg_cond_u,
  input  logic [1:0][7:0] cfg_cond_kx,

  input  logic            dec_start,
  input  logic [1:0]      blk_comp,
  input  logic [1:0]      blk_next_comp,
  input  logic            blk_open,

  input  logic [31:0]     win_bits,
  input  logic            win_valid,
  output logic [4:0]      qm_shift,

  output logic            qm_tab_en,
  output logic            qm_tab_we,
  output logic [8:0]      qm_tab_addr,
  output logic [31:0]     qm_tab_wdata,
  output logic [31:0]     qm_tab_wmask,
  input  logic [31:0]     tab_rdata,

  output logic            coef_valid,
  output logic            coef_dc,
  output logic [5:0]      coef_k,
  output logic [15:0]     coef_value,
  output logic            blk_done,
  output logic            dec_error,
  output logic            dec_wait
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CLEAR,
    PHASE_READ,
    PHASE_DECIDE,
    PHASE_RENORM
  } phase_t;

  // decision being decoded, named after its statistics bin
  typedef enum logic [3:0] {
    STEP_DC_S0,
    STEP_DC_SS,
    STEP_DC_SPSN,
    STEP_DC_X,
    STEP_DC_M,
    STEP_AC_SE,
    STEP_AC_S0,
    STEP_AC_SIGN,
    STEP_AC_SPSN,
    STEP_AC_X1,
    STEP_AC_X,
    STEP_AC_M
  } step_t;

  localparam logic [7:0] LAST_CLEAR_WORD = 8'd159;

  phase_t      phase;
  step_t       step;
  logic [7:0]  clear_word;
  logic        code_loaded;
  logic [16:0] a_register;
  logic [15:0] c_register;
  logic        decision;
  logic [31:0] ram_word;
  logic [10:0] bin_address;
  logic        bin_fixed;
  logic [3:0]  read_lane;
  logic [1:0]  component;
  logic [2:0][2:0] dc_context;
  logic        sign;
  logic [3:0]  category;
  logic [3:0]  bits_left;
  logic [14:0] magnitude;
  logic [5:0]  k;

  function automatic logic table_of(input logic [2:0] table_bits, input logic [1:0] index);
    case (index)
      2'd1:    table_of = table_bits[1];
      2'd2:    table_of = table_bits[2];
      default: table_of = table_bits[0];
    endcase
  endfunction

  // step enables
  logic step_enable;
  logic clear_step;
  logic read_step;
  logic decide_step;
  logic renorm_step;
  logic code_load;

  assign step_enable = cfg_arith & blk_open & ~dec_start;
  assign clear_step = (phase == PHASE_CLEAR) & step_enable;
  assign read_step = (phase == PHASE_READ) & step_enable & (code_loaded | win_valid);
  assign decide_step = (phase == PHASE_DECIDE) & step_enable;
  assign renorm_step = (phase == PHASE_RENORM) & step_enable & (a_register[15] | win_valid);
  assign code_load = cfg_arith & ~dec_start & ~code_loaded & win_valid
                   & ((phase == PHASE_CLEAR) | (phase == PHASE_READ));

  // statistics byte and estimate
  logic [7:0]  bin_value;
  logic [15:0] qe;
  logic [6:0]  next_mps;
  logic [6:0]  next_lps;
  logic        switch_mps;

  always_comb begin
    bin_value = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (read_lane[lane]) begin
        bin_value = bin_value | ram_word[8*lane +: 8];
      end
    end
  end

  jdec_qm_state_table u_state_table (
    .state      (bin_value[6:0]),
    .qe         (qe),
    .next_mps   (next_mps),
    .next_lps   (next_lps),
    .switch_mps (switch_mps)
  );

  // decision, ITU-T T.81 D.2.4 and D.2.5
  logic [16:0] a_minus_qe;
  logic        lps_path;
  logic        exchange;
  logic        renorm_needed;
  logic        lps_event;
  logic        decide_bit;
  logic [7:0]  bin_update;
  logic [15:0] a_decided;
  logic [15:0] c_decided;

  assign a_minus_qe = a_register - {1'b0, qe};
  assign lps_path = {1'b0, c_register} >= a_minus_qe;
  assign exchange = a_register < {qe, 1'b0};
  assign renorm_needed = lps_path | ~a_minus_qe[15];
  assign lps_event = lps_path ^ exchange;
  assign decide_bit = bin_value[7] ^ lps_event;
  assign a_decided = lps_path ? qe : a_minus_qe[15:0];
  assign c_decided = lps_path ? c_register - a_minus_qe[15:0] : c_register;

  always_comb begin
    if (!renorm_needed) begin
      bin_update = bin_value;
    end else if (lps_event) begin
      bin_update = {bin_value[7] ^ switch_mps, next_lps};
    end else begin
      bin_update = {bin_value[7], next_mps};
    end
  end

  // renormalization
  logic [3:0]  renorm_shift;
  logic [31:0] c_window;

  always_comb begin
    renorm_shift = '0;
    for (int i = 0; i < 16; i++) begin
      if (a_register[i]) begin
        renorm_shift = 4'(15 - i);
      end
    end
  end

  // The window shifts in exactly the bits that renormalization needs, which replaces the byte
  // input and the CT counter of the standard decoder.
  assign c_window = {c_register, win_bits[31:16]} << renorm_shift;

  // procedure, ITU-T T.81 F.2.4
  logic [3:0]  dc_limit;
  logic [3:0]  ac_limit;
  logic        dc_table;
  logic        ac_table;
  logic        high_band;
  step_t       next_step;
  logic [5:0]  next_k;
  logic [3:0]  next_category;
  logic [3:0]  next_bits_left;
  logic [14:0] next_magnitude;
  logic        next_sign;
  logic [1:0]  next_component;
  logic        item_valid;
  logic        item_dc;
  logic        item_zero;
  logic [14:0] item_magnitude;
  logic [15:0] item_value;
  logic        block_end;
  logic        error_found;

  // largest magnitude category of the precision
  assign dc_limit = cfg_precision12 ? 4'd15 : 4'd11;
  assign ac_limit = cfg_precision12 ? 4'd14 : 4'd10;
  assign dc_table = table_of(cfg_comp_dc_table, component);
  assign ac_table = table_of(cfg_comp_ac_table, component);
  assign high_band = {2'b00, k} > cfg_cond_kx[ac_table];

  always_comb begin
    next_step = step;
    next_k = k;
    next_category = category;
    next_bits_left = bits_left;
    next_magnitude = magnitude;
    next_sign = sign;
    next_component = component;
    item_valid = 1'b0;
    item_dc = 1'b0;
    item_zero = 1'b0;
    item_magnitude = '0;
    block_end = 1'b0;
    error_found = 1'b0;

    case (step)
      STEP_DC_S0: begin
        if (decision) begin
          next_step = STEP_DC_SS;
        end else begin
          item_valid = 1'b1;
          item_dc = 1'b1;
          item_zero = 1'b1;
        end
      end

      STEP_DC_SS: begin
        next_sign = decision;
        next_step = STEP_DC_SPSN;
      end

      STEP_DC_SPSN: begin
        if (decision) begin
          next_category = 4'd1;
          next_step = STEP_DC_X;
        end else begin
          item_valid = 1'b1;
          item_dc = 1'b1;
        end
      end

      STEP_DC_X: begin
        if (decision) begin
          error_found = category == dc_limit;
          next_category = category + 4'd1;
        end else if (category == 4'd1) begin
          item_valid = 1'b1;
          item_dc = 1'b1;
          item_magnitude = 15'd1;
        end else begin
          next_bits_left = category - 4'd1;
          next_magnitude = 15'd1;
          next_step = STEP_DC_M;
        end
      end

      STEP_DC_M: begin
        next_bits_left = bits_left - 4'd1;
        next_magnitude = {magnitude[13:0], decision};
        if (bits_left == 4'd1) begin
          item_valid = 1'b1;
          item_dc = 1'b1;
          item_magnitude = {magnitude[13:0], decision};
        end
      end

      STEP_AC_SE: begin
        if (decision) begin
          block_end = 1'b1;
        end else begin
          next_step = STEP_AC_S0;
        end
      end

      STEP_AC_S0: begin
        if (decision) begin
          next_step = STEP_AC_SIGN;
        end else if (k == 6'd63) begin
          error_found = 1'b1;
        end else begin
          next_k = k + 6'd1;
        end
      end

      STEP_AC_SIGN: begin
        next_sign = decision;
        next_step = STEP_AC_SPSN;
      end

      STEP_AC_SPSN: begin
        if (decision) begin
          next_step = STEP_AC_X1;
        end else begin
          item_valid = 1'b1;
        end
      end

      STEP_AC_X1: begin
        if (decision) begin
          next_category = 4'd2;
          next_step = STEP_AC_X;
        end else begin
          item_valid = 1'b1;
          item_magnitude = 15'd1;
        end
      end

      STEP_AC_X: begin
        if (decision) begin
          error_found = category == ac_limit;
          next_category = category + 4'd1;
        end else begin
          next_bits_left = category - 4'd1;
          next_magnitude = 15'd1;
          next_step = STEP_AC_M;
        end
      end

      // STEP_AC_M
      default: begin
        next_bits_left = bits_left - 4'd1;
        next_magnitude = {magnitude[13:0], decision};
        if (bits_left == 4'd1) begin
          item_valid = 1'b1;
          item_magnitude = {magnitude[13:0], decision};
        end
      end
    endcase

    // after the DC difference, or after an AC coefficient
    if (item_valid && item_dc) begin
      next_k = 6'd1;
      next_step = STEP_AC_SE;
    end else if (item_valid && k == 6'd63) begin
      block_end = 1'b1;
    end else if (item_valid) begin
      next_k = k + 6'd1;
      next_step = STEP_AC_SE;
    end

    if (block_end) begin
      next_component = blk_next_comp;
      next_step = STEP_DC_S0;
    end
  end

  // a negative value -(magnitude + 1) is the complement of the magnitude
  always_comb begin
    if (item_zero) begin
      item_value = '0;
    end else if (sign) begin
      item_value = ~{1'b0, item_magnitude};
    end else begin
      item_value = {1'b0, item_magnitude} + 16'd1;
    end
  end

  // DC conditioning, ITU-T T.81 F.1.4.4.1.2
  logic [3:0] dc_final_category;
  logic [2:0] new_context;

  assign dc_final_category = (step == STEP_DC_SPSN) ? 4'd0 : category;

  always_comb begin
    if (item_zero || dc_final_category < cfg_cond_l[dc_table]) begin
      new_context = 3'd0;
    end else if (dc_final_category > cfg_cond_u[dc_table]) begin
      new_context = 3'd3 + {2'b00, sign};
    end else begin
      new_context = 3'd1 + {2'b00, sign};
    end
  end

  // next statistics bin
  logic        next_dc_table;
  logic [2:0]  next_context;
  logic [5:0]  dc_bin;
  logic [7:0]  ac_bin;
  logic        next_is_dc;
  logic [10:0] next_address;
  logic        next_fixed;

  assign next_dc_table = table_of(cfg_comp_dc_table, next_component);

  always_comb begin
    case (next_component)
      2'd1:    next_context = dc_context[1];
      2'd2:    next_context = dc_context[2];
      default: next_context = dc_context[0];
    endcase
  end

  assign next_is_dc = (next_step == STEP_DC_S0) | (next_step == STEP_DC_SS) | (next_step == STEP_DC_SPSN)
                    | (next_step == STEP_DC_X) | (next_step == STEP_DC_M);
  assign next_fixed = next_step == STEP_AC_SIGN;

  always_comb begin
    case (next_step)
      STEP_DC_SS:   dc_bin = {1'b0, next_context, 2'b01};
      STEP_DC_SPSN: dc_bin = {1'b0, next_context, 1'b1, next_sign};
      STEP_DC_X:    dc_bin = {2'b10, next_category - 4'd1};
      STEP_DC_M:    dc_bin = {2'b11, next_category - 4'd1};
      default:      dc_bin = {1'b0, next_context, 2'b00};
    endcase
  end

  always_comb begin
    case (next_step)
      STEP_AC_S0:   ac_bin = {2'b01, next_k - 6'd1};
      STEP_AC_SPSN: ac_bin = {2'b10, next_k - 6'd1};
      STEP_AC_X1:   ac_bin = {2'b10, next_k - 6'd1};
      STEP_AC_X:    ac_bin = {2'b11, high_band, 1'b0, next_category - 4'd2};
      STEP_AC_M:    ac_bin = {2'b11, high_band, 1'b1, next_category - 4'd2};
      default:      ac_bin = {2'b00, next_k - 6'd1};
    endcase
  end

  assign next_address = next_is_dc ? {4'b0000, next_dc_table, dc_bin}
                                   : 11'd128 + {2'b00, ac_table, ac_bin};

  // state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      step <= STEP_DC_S0;
      clear_word <= '0;
      code_loaded <= 1'b0;
      a_register <= '0;
      c_register <= '0;
      decision <= 1'b0;
      bin_address <= '0;
      bin_fixed <= 1'b0;
      read_lane <= '0;
      component <= '0;
      sign <= 1'b0;
      category <= '0;
      bits_left <= '0;
      magnitude <= '0;
      k <= '0;
    end else if (dec_start) begin
      phase <= cfg_arith ? PHASE_CLEAR : PHASE_IDLE;
      clear_word <= '0;
      code_loaded <= 1'b0;
    end else begin
      if (code_load) begin
        code_loaded <= 1'b1;
        a_register <= 17'h10000;
        c_register <= win_bits[31:16];
      end

      if (clear_step) begin
        clear_word <= clear_word + 8'd1;
      end

      // the first S0 bin was just cleared, so it is taken as zero without a read
      if (clear_step && clear_word == LAST_CLEAR_WORD) begin
        phase <= PHASE_READ;
        step <= STEP_DC_S0;
        component <= blk_comp;
        bin_address <= {4'b0000, table_of(cfg_comp_dc_table, blk_comp), 6'd0};
        bin_fixed <= 1'b0;
        read_lane <= '0;
      end

      if (read_step) begin
        phase <= PHASE_DECIDE;
      end

      if (decide_step) begin
        phase <= PHASE_RENORM;
        decision <= decide_bit;
        a_register <= {1'b0, a_decided};
        c_register <= c_decided;
      end

      if (renorm_step) begin
        phase <= error_found ? PHASE_IDLE : PHASE_READ;
        a_register <= {1'b0, a_register[15:0] << renorm_shift};
        c_register <= c_window[31:16];
        step <= next_step;
        k <= next_k;
        category <= next_category;
        bits_left <= next_bits_left;
        magnitude <= next_magnitude;
        sign <= next_sign;
        component <= next_component;
        bin_address <= next_address;
        bin_fixed <= next_fixed;
        // The AC sign selects no byte, so it decides with state 0 and MPS 0, whose Qe is the
        // fixed 0x5A1D, and writes nothing back.
        read_lane <= next_fixed ? 4'b0000 : 4'b0001 << next_address[1:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dc_context <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (dec_start) begin
          dc_context[i] <= 3'd0;
        end else if (renorm_step && item_valid && item_dc && component == 2'(i)) begin
          dc_context[i] <= new_context;
        end
      end
    end
  end

  // The raw SRAM output is captured in every cycle. The RAM holds its output while no read is
  // issued, so the word stays valid through a stall.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_word <= '0;
    end else begin
      ram_word <= tab_rdata;
    end
  end

  // window
  always_comb begin
    if (code_load) begin
      qm_shift = 5'd16;
    end else if (renorm_step) begin
      qm_shift = {1'b0, renorm_shift};
    end else begin
      qm_shift = '0;
    end
  end

  // table RAM
  always_comb begin
    qm_tab_en = 1'b0;
    qm_tab_we = 1'b0;
    qm_tab_addr = '0;
    qm_tab_wdata = '0;
    qm_tab_wmask = '0;
    if (clear_step) begin
      qm_tab_en = 1'b1;
      qm_tab_we = 1'b1;
      qm_tab_addr = {1'b0, clear_word};
      qm_tab_wmask = '1;
    end else if (phase == PHASE_DECIDE) begin
      qm_tab_en = decide_step & ~bin_fixed;
      qm_tab_we = decide_step;
      qm_tab_addr = bin_address[10:2];
      qm_tab_wdata = {4{bin_update}};
      // Each byte lane takes a constant select, because the slang front end of Yosys sizes the
      // mask of a variable part-select by its right-hand side and drops lanes 1 to 3.
      for (int lane = 0; lane < 4; lane++) begin
        qm_tab_wmask[8*lane +: 8] = {8{decide_step & ~bin_fixed & (bin_address[1:0] == 2'(lane))}};
      end
    end else if (renorm_step && !error_found && !next_fixed) begin
      qm_tab_en = 1'b1;
      qm_tab_addr = next_address[10:2];
    end
  end

  // items
  assign coef_valid = renorm_step & item_valid;
  assign coef_dc = renorm_step & item_dc;
  assign coef_k = (renorm_step && item_valid && !item_dc) ? k : 6'd0;
  assign coef_value = coef_valid ? item_value : 16'd0;
  assign blk_done = renorm_step & block_end;
  assign dec_error = renorm_step & error_found;

  // high in every cycle without a step, which keeps the lane's busy count exact
  assign dec_wait = cfg_arith & ~(clear_step | read_step | decide_step | renorm_step);

  // checks
  shift_within_window: assert property (@(posedge clk) disable iff (!rst_n)
    qm_shift != 5'd0 |-> win_valid);

  interval_normalized: assert property (@(posedge clk) disable iff (!rst_n)
    phase == PHASE_DECIDE |-> code_loaded && a_register >= 17'h08000);

endmodule
