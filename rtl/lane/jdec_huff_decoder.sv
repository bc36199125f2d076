module jdec_huff_decoder #(
  parameter int HUFF_TABLES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_we,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_arith,
  input  logic        cfg_precision12,
  input  logic [2:0]  cfg_comp_dc_table,
  input  logic [2:0]  cfg_comp_ac_table,
  input  logic        dec_start,
  input  logic [19:0] ivl_count,
  input  logic [1:0]  blk_comp,
  input  logic [1:0]  blk_next_comp,
  input  logic        blk_open,
  input  logic [31:0] win_bits,
  input  logic        win_valid,
  input  logic        win_over,
  output logic [4:0]  huff_shift,
  output logic        huff_tab_en,
  output logic        huff_tab_we,
  output logic [8:0]  huff_tab_addr,
  output logic [31:0] huff_tab_wdata,
  output logic [31:0] huff_tab_wmask,
  input  logic [31:0] tab_rdata,
  output logic        coef_valid,
  output logic        coef_dc,
  output logic [5:0]  coef_k,
  output logic [15:0] coef_value,
  output logic        blk_done,
  output logic        dec_error,
  output logic        dec_short,
  output logic        dec_wait
);

  localparam int BANKS = (HUFF_TABLES == 2) ? 2 : 4;

  // decision tables
  logic             table_clk;
  logic             table_write;
  logic [1:0]       write_table;
  logic [3:0]       write_length;

  logic [15:0]      present [BANKS];
  logic [15:0]      largest [BANKS][16];
  logic [7:0]       offset [BANKS][16];

  assign table_write = cfg_we && (cfg_addr[9:6] == 4'b0100);
  assign write_table = cfg_addr[5:4];
  assign write_length = cfg_addr[3:0];

  jdec_clock_gate u_table_clock_gate (
    .clk         (clk),
    .enable      (table_write),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar l = 0; l < 16; l++) begin : g_length
      logic entry_write;
      logic [l:0] code_limit;

      if (BANKS == 4) begin : g_four
        assign entry_write = table_write && (write_table == 2'(b)) && (write_length == 4'(l));
      end else begin : g_two
        assign entry_write = table_write && (write_table == 2'(2 * b)) && (write_length == 4'(l));
      end

      // a largest code wider than the length compares as all ones
      if (l < 15) begin : g_saturate
        assign code_limit = (cfg_wdata[15:l+1] != '0) ? '1 : cfg_wdata[l:0];
      end else begin : g_full
        assign code_limit = cfg_wdata[15:0];
      end

      logic       present_q;
      logic [l:0] limit_q;
      logic [7:0] offset_q;

      always_ff @(posedge table_clk or negedge rst_n) begin
        if (!rst_n) begin
          present_q <= 1'b0;
          limit_q <= '0;
          offset_q <= '0;
        end else if (entry_write) begin
          present_q <= cfg_wdata[16];
          limit_q <= code_limit;
          offset_q <= cfg_wdata[31:24];
        end
      end

      assign present[b][l] = present_q;
      assign largest[b][l] = 16'(limit_q);
      assign offset[b][l] = offset_q;
    end
  end

  // symbol state
  logic        running;
  logic        preparing;
  logic        phase_b;
  logic        finished;
  logic        halted;
  logic        dc_symbol;
  logic [1:0]  dc_table;
  logic [1:0]  ac_table;
  logic [1:0]  table_select;
  logic [BANKS-1:0] bank_select;
  logic [1:0]  component;
  logic [5:0]  zigzag;
  logic [19:0] blocks_left;
  logic        half_select;
  logic        no_match_b;

  logic        step_a;
  logic [15:0] code_bits;
  logic [15:0] bank_present;
  logic [15:0] bank_largest [16];
  logic [7:0]  bank_offset [16];
  logic [15:0] match;
  logic [15:0] length;
  logic        no_match;
  logic [4:0]  length_shift;
  logic [7:0]  index_by_length [16];
  logic [7:0]  index;

  logic [15:0] entry;
  logic [5:0]  distance;
  logic [3:0]  distance_low;
  logic [3:0]  distance_high;
  logic        distance_small;
  logic [1:0]  half_end;
  logic        block_end;
  logic [3:0]  dc_choice;
  logic [3:0]  ac_choice;
  logic [1:0]  dc_candidate;
  logic [1:0]  ac_candidate;

  logic        symbol_c;
  logic        dc_c;
  logic [15:0] magnitude_c;
  logic        block_end_c;
  logic [1:0]  next_component_c;
  logic        no_match_c;
  logic        short_code_c;
  logic [3:0]  run_c;
  logic [3:0]  size_c;
  logic        end_of_block_c;
  logic        zero_run_c;
  logic [3:0]  run;
  logic        coefficient_c;
  logic [6:0]  position_c;
  logic        value_error_c;
  logic        code_error_c;
  logic        interval_end;
  logic        short_error;
  logic        any_error;
  logic        item_out;
  logic [15:0] raw_value;
  logic [15:0] value;

  function automatic logic [1:0] effective_table(input logic [1:0] table_index);
    if (HUFF_TABLES == 2) begin
      return {table_index[1], 1'b0};
    end
    return table_index;
  endfunction

  function automatic logic [BANKS-1:0] bank_of(input logic [1:0] table_index);
    if (BANKS == 2) begin
      return BANKS'(1) << table_index[1];
    end
    return BANKS'(1) << table_index;
  endfunction

  assign huff_tab_we = 1'b0;
  assign huff_tab_wdata = '0;
  assign huff_tab_wmask = '0;

  // cycle a: code length from the current table
  assign step_a = running && !phase_b && !finished && !halted && !interval_end && !any_error && win_valid && blk_open && !win_over;
  assign code_bits = win_bits[31:16];
  assign table_select = dc_symbol ? dc_table : ac_table;

  // the bank is selected one-hot from flops to keep the decode off the compare path
  always_comb begin
    for (int l = 0; l < 16; l++) begin
      bank_present[l] = 1'b0;
      bank_largest[l] = '0;
      bank_offset[l] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_select[b]) begin
          bank_present[l] = bank_present[l] | present[b][l];
          bank_largest[l] = bank_largest[l] | largest[b][l];
          bank_offset[l] = bank_offset[l] | offset[b][l];
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      match[l] = bank_present[l] && ((code_bits >> (15 - l)) <= bank_largest[l]);
      index_by_length[l] = 8'(code_bits >> (15 - l)) + bank_offset[l];
    end
    for (int l = 0; l < 16; l++) begin
      length[l] = match[l];
      for (int j = 0; j < l; j++) begin
        length[l] = length[l] && !match[j];
      end
    end
    no_match = (match == '0);
    length_shift = no_match ? 5'd16 : 5'd0;
    index = '0;
    for (int l = 0; l < 16; l++) begin
      if (length[l]) begin
        length_shift = length_shift | 5'(l + 1);
        index = index | index_by_length[l];
      end
    end
  end

  assign huff_tab_en = step_a;
  assign huff_tab_addr = {table_select, index[7:1]};

  // cycle b: symbol from the table ram
  // The entry arrives from the macro late in the cycle. Only the shift and the end of the block are
  // decided here, each half of the word is tested on its own against the distance to position 63
  // prepared from registers, and the halfword select comes last.
  assign entry = half_select ? tab_rdata[31:16] : tab_rdata[15:0];
  assign distance = 6'd63 - zigzag;
  assign distance_small = distance[5:4] == 2'b00;

  for (genvar i = 0; i < 4; i++) begin : g_distance
    assign distance_low[i] = distance[1:0] == 2'(i);
    assign distance_high[i] = distance[3:2] == 2'(i);
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [3:0] run_low;
    logic [3:0] run_high;
    logic       run_ends;

    assign run_low = tab_rdata[16*h + 4 +: 4];
    assign run_high = tab_rdata[16*h + 8 +: 4];
    assign run_ends = distance_small && ((run_low & distance_low) != '0) && ((run_high & distance_high) != '0);
    assign half_end[h] = tab_rdata[16*h + 12] || (tab_rdata[16*h + 13] ? (zigzag == 6'd48) : run_ends);
  end

  assign run = {entry[10] || entry[11], entry[9] || entry[11], entry[6] || entry[7], entry[5] || entry[7]};
  assign block_end = !dc_symbol && (half_select ? half_end[1] : half_end[0]);
  assign huff_shift = phase_b ? {1'b0, entry[3:0]} : (step_a ? length_shift : 5'd0);
  assign dc_choice = {1'b0, cfg_comp_dc_table};
  assign ac_choice = {1'b0, cfg_comp_ac_table};
  assign dc_candidate = effective_table({1'b0, dc_choice[blk_next_comp]});
  assign ac_candidate = effective_table({1'b1, ac_choice[component]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      preparing <= 1'b0;
      phase_b <= 1'b0;
      halted <= 1'b0;
      dc_symbol <= 1'b0;
      dc_table <= '0;
      ac_table <= '0;
      bank_select <= BANKS'(1);
      half_select <= 1'b0;
      no_match_b <= 1'b0;
    end else if (dec_start) begin
      running <= !cfg_arith;
      preparing <= !cfg_arith;
      phase_b <= 1'b0;
      halted <= 1'b0;
    end else if (preparing) begin
      preparing <= 1'b0;
      dc_symbol <= 1'b1;
      dc_table <= effective_table({1'b0, dc_choice[blk_comp]});
      bank_select <= bank_of({1'b0, dc_choice[blk_comp]});
    end else begin
      if (any_error) begin
        halted <= 1'b1;
      end
      phase_b <= step_a;
      if (step_a) begin
        half_select <= index[0];
        no_match_b <= no_match;
      end
      if (phase_b) begin
        dc_symbol <= block_end;
        dc_table <= dc_candidate;
        ac_table <= ac_candidate;
        bank_select <= block_end ? bank_of(dc_candidate) : bank_of(ac_candidate);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_c <= 1'b0;
      dc_c <= 1'b0;
      run_c <= '0;
      size_c <= '0;
      end_of_block_c <= 1'b0;
      zero_run_c <= 1'b0;
      magnitude_c <= '0;
      block_end_c <= 1'b0;
      next_component_c <= '0;
      no_match_c <= 1'b0;
      short_code_c <= 1'b0;
    end else begin
      symbol_c <= phase_b;
      if (phase_b) begin
        dc_c <= dc_symbol;
        run_c <= run;
        size_c <= entry[3:0];
        end_of_block_c <= entry[12];
        zero_run_c <= entry[13];
        magnitude_c <= win_bits[31:16];
        block_end_c <= block_end;
        next_component_c <= blk_next_comp;
        no_match_c <= no_match_b;
        short_code_c <= win_over;
      end
    end
  end

  // cycle c: checks, position, extended value and the item
  assign coefficient_c = !dc_c && !end_of_block_c && !zero_run_c;
  assign position_c = 7'(zigzag) + 7'(run_c);

  // a zero size is valid only in end of block and the zero run
  always_comb begin
    if (dc_c) begin
      value_error_c = (run_c != 4'd0) || (!cfg_precision12 && (size_c > 4'd11));
    end else if (zero_run_c) begin
      value_error_c = zigzag > 6'd48;
    end else if (end_of_block_c) begin
      value_error_c = 1'b0;
    end else begin
      value_error_c = (size_c == 4'd0) || (size_c > (cfg_precision12 ? 4'd14 : 4'd10)) || (position_c > 7'd63);
    end
  end

  // errors in the order a serial decoder meets them
  assign code_error_c = no_match_c || (!short_code_c && value_error_c);
  assign short_error = !no_match_c && (short_code_c || (!value_error_c && win_over));
  assign any_error = symbol_c && (code_error_c || short_error);
  assign interval_end = symbol_c && block_end_c && (blocks_left == 20'd1);
  assign item_out = symbol_c && (dc_c || coefficient_c) && !any_error;
  // 16 - size is ~size plus one, so the shift needs no subtraction
  assign raw_value = (magnitude_c >> 1) >> (~size_c);
  assign value = magnitude_c[15] ? raw_value : (raw_value | (16'hFFFF << size_c)) + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zigzag <= '0;
      blocks_left <= '0;
      component <= '0;
      finished <= 1'b0;
    end else if (dec_start) begin
      finished <= 1'b0;
    end else if (preparing) begin
      blocks_left <= ivl_count;
      component <= blk_comp;
    end else if (symbol_c) begin
      if (dc_c) begin
        zigzag <= 6'd1;
      end else if (zero_run_c) begin
        zigzag <= zigzag + 6'd16;
      end else begin
        zigzag <= 6'(position_c + 7'd1);
      end
      if (block_end_c) begin
        blocks_left <= blocks_left - 20'd1;
        component <= next_component_c;
        finished <= interval_end;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      coef_dc <= 1'b0;
      coef_k <= '0;
      coef_value <= '0;
      blk_done <= 1'b0;
      dec_error <= 1'b0;
      dec_short <= 1'b0;
    end else begin
      coef_valid <= item_out;
      coef_dc <= item_out && dc_c;
      coef_k <= (symbol_c && !dc_c) ? position_c[5:0] : 6'd0;
      coef_value <= symbol_c ? value : 16'd0;
      blk_done <= symbol_c && block_end_c && !any_error;
      dec_error <= any_error;
      dec_short <= symbol_c && short_error;
    end
  end

  assign dec_wait = !cfg_arith && !step_a && !phase_b;

endmodule
