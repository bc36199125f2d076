module jdec_lane #(
  parameter int HUFF_TABLES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // interval words
  input  logic        ivl_valid,
  input  logic [31:0] ivl_data,
  input  logic [2:0]  ivl_bytes,
  input  logic        ivl_first,
  input  logic        ivl_last,
  input  logic        ivl_skip,
  input  logic [19:0] ivl_block,
  input  logic [19:0] ivl_count,
  output logic        ivl_word_credit,
  output logic        ivl_desc_credit,

  // configuration writes
  input  logic        cfg_we,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,

  // drain link
  output logic        drn_valid,
  output logic [15:0] drn_data,
  output logic [5:0]  drn_pos,
  output logic [6:0]  drn_block,
  output logic [1:0]  drn_comp,
  output logic        drn_error,
  output logic        drn_last,
  input  logic        drn_credit,
  input  logic [19:0] rel_limit,

  // status
  output logic        sts_busy,
  output logic        sts_idle,
  output logic        sts_err_code,
  output logic        sts_err_short
);

  logic clk;
  logic rst_n;

  assign clk = core_clk;
  assign rst_n = core_rst_n;

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // input port registers
  logic        ivl_valid_q;
  logic [31:0] ivl_data_q;
  logic [2:0]  ivl_bytes_q;
  logic        ivl_first_q;
  logic        ivl_last_q;
  logic        ivl_skip_q;
  logic [19:0] ivl_block_q;
  logic [19:0] ivl_count_q;
  logic        cfg_we_q;
  logic [9:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic        drn_credit_q;
  logic [19:0] rel_limit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ivl_valid_q <= 1'b0;
      ivl_data_q <= '0;
      ivl_bytes_q <= '0;
      ivl_first_q <= 1'b0;
      ivl_last_q <= 1'b0;
      ivl_skip_q <= 1'b0;
      ivl_block_q <= '0;
      ivl_count_q <= '0;
      cfg_we_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
      drn_credit_q <= 1'b0;
      rel_limit_q <= '0;
    end else begin
      ivl_valid_q <= ivl_valid;
      ivl_data_q <= ivl_data;
      ivl_bytes_q <= ivl_bytes;
      ivl_first_q <= ivl_first;
      ivl_last_q <= ivl_last;
      ivl_skip_q <= ivl_skip;
      ivl_block_q <= ivl_block;
      ivl_count_q <= ivl_count;
      cfg_we_q <= cfg_we;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
      drn_credit_q <= drn_credit;
      rel_limit_q <= rel_limit;
    end
  end

  // configuration
  logic             cfg_arith;
  logic             cfg_precision12;
  logic [1:0]       cfg_last_component;
  logic [2:0][2:0]  cfg_comp_blocks;
  logic [2:0]       cfg_comp_dc_table;
  logic [2:0]       cfg_comp_ac_table;
  logic [1:0][3:0]  cfg_cond_l;
  logic [1:0][3:0]  cfg_cond_u;
  logic [1:0][7:0]  cfg_cond_kx;

  logic        huff_tab_en;
  logic        huff_tab_we;
  logic [8:0]  huff_tab_addr;
  logic [31:0] huff_tab_wdata;
  logic [31:0] huff_tab_wmask;
  logic        qm_tab_en;
  logic        qm_tab_we;
  logic [8:0]  qm_tab_addr;
  logic [31:0] qm_tab_wdata;
  logic [31:0] qm_tab_wmask;
  logic        tab_en;
  logic        tab_we;
  logic [8:0]  tab_addr;
  logic [31:0] tab_wdata;
  logic [31:0] tab_wmask;
  logic [31:0] tab_rdata;

  jdec_lane_cfg #(
    .HUFF_TABLES (HUFF_TABLES)
  ) u_cfg (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_we             (cfg_we_q),
    .cfg_addr           (cfg_addr_q),
    .cfg_wdata          (cfg_wdata_q),
    .cfg_arith          (cfg_arith),
    .cfg_precision12    (cfg_precision12),
    .cfg_last_component (cfg_last_component),
    .cfg_comp_blocks    (cfg_comp_blocks),
    .cfg_comp_dc_table  (cfg_comp_dc_table),
    .cfg_comp_ac_table  (cfg_comp_ac_table),
    .cfg_cond_l         (cfg_cond_l),
    .cfg_cond_u         (cfg_cond_u),
    .cfg_cond_kx        (cfg_cond_kx),
    .huff_tab_en        (huff_tab_en),
    .huff_tab_we        (huff_tab_we),
    .huff_tab_addr      (huff_tab_addr),
    .huff_tab_wdata     (huff_tab_wdata),
    .huff_tab_wmask     (huff_tab_wmask),
    .qm_tab_en          (qm_tab_en),
    .qm_tab_we          (qm_tab_we),
    .qm_tab_addr        (qm_tab_addr),
    .qm_tab_wdata       (qm_tab_wdata),
    .qm_tab_wmask       (qm_tab_wmask),
    .tab_en             (tab_en),
    .tab_we             (tab_we),
    .tab_addr           (tab_addr),
    .tab_wdata          (tab_wdata),
    .tab_wmask          (tab_wmask)
  );

  jdec_sram_1p_512x32 u_table_ram (
    .clk   (clk),
    .en    (tab_en),
    .we    (tab_we),
    .addr  (tab_addr),
    .wdata (tab_wdata),
    .wmask (tab_wmask),
    .rdata (tab_rdata)
  );

  // interval buffer and front end
  logic        ivl_wr_en;
  logic [8:0]  ivl_wr_addr;
  logic [31:0] ivl_wr_data;
  logic        ivl_rd_en;
  logic [8:0]  ivl_rd_addr;
  logic [31:0] ivl_rd_data;

  jdec_sram_2p_512x32 u_ivl_buf (
    .clk     (clk),
    .wr_en   (ivl_wr_en),
    .wr_addr (ivl_wr_addr),
    .wr_data (ivl_wr_data),
    .rd_en   (ivl_rd_en),
    .rd_addr (ivl_rd_addr),
    .rd_data (ivl_rd_data)
  );

  logic        ivl_ready;
  logic [19:0] head_block;
  logic [19:0] head_count;
  logic        head_skip;
  logic        ivl_start;
  logic        ivl_finish;
  logic        front_idle;
  logic [9:0]  write_pointer;
  logic        head_end_known;
  logic [8:0]  head_end_address;
  logic [2:0]  head_end_bytes;
  logic        word_read;
  logic        interval_flushed;
  logic [31:0] win_bits;
  logic        win_valid;
  logic        win_over;
  logic [4:0]  huff_shift;
  logic [4:0]  qm_shift;
  logic [4:0]  win_shift;

  assign win_shift = huff_shift | qm_shift;

  // the credits leave from the intake's own registers
  jdec_lane_intake u_intake (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (ivl_valid_q),
    .in_data          (ivl_data_q),
    .in_bytes         (ivl_bytes_q),
    .in_first         (ivl_first_q),
    .in_last          (ivl_last_q),
    .in_skip          (ivl_skip_q),
    .in_block         (ivl_block_q),
    .in_count         (ivl_count_q),
    .buf_wr_en        (ivl_wr_en),
    .buf_wr_addr      (ivl_wr_addr),
    .buf_wr_data      (ivl_wr_data),
    .write_pointer    (write_pointer),
    .head_end_known   (head_end_known),
    .head_end_address (head_end_address),
    .head_end_bytes   (head_end_bytes),
    .ivl_start        (ivl_start),
    .word_read        (word_read),
    .interval_flushed (interval_flushed),
    .ivl_ready        (ivl_ready),
    .ivl_block        (head_block),
    .ivl_count        (head_count),
    .ivl_skip         (head_skip),
    .ivl_word_credit  (ivl_word_credit),
    .ivl_desc_credit  (ivl_desc_credit)
  );

  jdec_bit_window u_bit_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_arith        (cfg_arith),
    .ivl_start        (ivl_start),
    .ivl_finish       (ivl_finish),
    .write_pointer    (write_pointer),
    .head_end_known   (head_end_known),
    .head_end_address (head_end_address),
    .head_end_bytes   (head_end_bytes),
    .buf_rd_en        (ivl_rd_en),
    .buf_rd_addr      (ivl_rd_addr),
    .buf_rd_data      (ivl_rd_data),
    .word_read        (word_read),
    .interval_flushed (interval_flushed),
    .front_idle       (front_idle),
    .win_shift        (win_shift),
    .win_bits         (win_bits),
    .win_valid        (win_valid),
    .win_over         (win_over)
  );

  // decoders
  logic        dec_start;
  logic [1:0]  blk_comp;
  logic [1:0]  blk_next_comp;
  logic        blk_open;

  logic        huff_coef_valid;
  logic        huff_coef_dc;
  logic [5:0]  huff_coef_k;
  logic [15:0] huff_coef_value;
  logic        huff_blk_done;
  logic        huff_dec_error;
  logic        huff_dec_short;
  logic        huff_dec_wait;
  logic        qm_coef_valid;
  logic        qm_coef_dc;
  logic [5:0]  qm_coef_k;
  logic [15:0] qm_coef_value;
  logic        qm_blk_done;
  logic        qm_dec_error;
  logic        qm_dec_wait;

  // The Huffman decoder takes its block count in the cycle after dec_start, while blocks_left
  // still holds the whole interval.
  logic [19:0] blocks_left;

  jdec_huff_decoder #(
    .HUFF_TABLES (HUFF_TABLES)
  ) u_huff_decoder (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_we            (cfg_we_q),
    .cfg_addr          (cfg_addr_q),
    .cfg_wdata         (cfg_wdata_q),
    .cfg_arith         (cfg_arith),
    .cfg_precision12   (cfg_precision12),
    .cfg_comp_dc_table (cfg_comp_dc_table),
    .cfg_comp_ac_table (cfg_comp_ac_table),
    .dec_start         (dec_start),
    .ivl_count         (blocks_left),
    .blk_comp          (blk_comp),
    .blk_next_comp     (blk_next_comp),
    .blk_open          (blk_open),
    .win_bits          (win_bits),
    .win_valid         (win_valid),
    .win_over          (win_over),
    .huff_shift        (huff_shift),
    .huff_tab_en       (huff_tab_en),
    .huff_tab_we       (huff_tab_we),
    .huff_tab_addr     (huff_tab_addr),
    .huff_tab_wdata    (huff_tab_wdata),
    .huff_tab_wmask    (huff_tab_wmask),
    .tab_rdata         (tab_rdata),
    .coef_valid        (huff_coef_valid),
    .coef_dc           (huff_coef_dc),
    .coef_k            (huff_coef_k),
    .coef_value        (huff_coef_value),
    .blk_done          (huff_blk_done),
    .dec_error         (huff_dec_error),
    .dec_short         (huff_dec_short),
    .dec_wait          (huff_dec_wait)
  );

  jdec_qm_decoder u_qm_decoder (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_arith         (cfg_arith),
    .cfg_precision12   (cfg_precision12),
    .cfg_comp_dc_table (cfg_comp_dc_table),
    .cfg_comp_ac_table (cfg_comp_ac_table),
    .cfg_cond_l        (cfg_cond_l),
    .cfg_cond_u        (cfg_cond_u),
    .cfg_cond_kx       (cfg_cond_kx),
    .dec_start         (dec_start),
    .blk_comp          (blk_comp),
    .blk_next_comp     (blk_next_comp),
    .blk_open          (blk_open),
    .win_bits          (win_bits),
    .win_valid         (win_valid),
    .qm_shift          (qm_shift),
    .qm_tab_en         (qm_tab_en),
    .qm_tab_we         (qm_tab_we),
    .qm_tab_addr       (qm_tab_addr),
    .qm_tab_wdata      (qm_tab_wdata),
    .qm_tab_wmask      (qm_tab_wmask),
    .tab_rdata         (tab_rdata),
    .coef_valid        (qm_coef_valid),
    .coef_dc           (qm_coef_dc),
    .coef_k            (qm_coef_k),
    .coef_value        (qm_coef_value),
    .blk_done          (qm_blk_done),
    .dec_error         (qm_dec_error),
    .dec_wait          (qm_dec_wait)
  );

  logic        coef_valid;
  logic        coef_dc;
  logic [5:0]  coef_k;
  logic [15:0] coef_value;
  logic        blk_done;
  logic        dec_error;
  logic        dec_wait;

  assign coef_valid = huff_coef_valid | qm_coef_valid;
  assign coef_dc = huff_coef_dc | qm_coef_dc;
  assign coef_k = huff_coef_k | qm_coef_k;
  assign coef_value = huff_coef_value | qm_coef_value;
  assign blk_done = huff_blk_done | qm_blk_done;
  assign dec_error = huff_dec_error | qm_dec_error;
  assign dec_wait = huff_dec_wait | qm_dec_wait;

  // lane control and block buffer
  logic             blk_wr_en;
  logic [8:0]       blk_wr_addr;
  logic [15:0]      blk_wr_data;
  logic             blk_rd_en;
  logic [8:0]       blk_rd_addr;
  logic [15:0]      blk_rd_data;
  logic [7:0]       slot_full;
  logic [7:0][63:0] slot_mask;
  logic [7:0][19:0] slot_block;
  logic [7:0][1:0]  slot_comp;
  logic [7:0]       slot_error;
  logic [2:0]       drain_slot;
  logic             drain_free;
  logic             writer_idle;
  logic             drain_idle;
  logic             busy;
  logic             err_code;
  logic             err_short;

  jdec_coef_writer u_coef_writer (
    .clk                (clk),
    .rst_n              (rst_n),
    .ivl_ready          (ivl_ready),
    .ivl_block          (head_block),
    .ivl_count          (head_count),
    .ivl_skip           (head_skip),
    .front_idle         (front_idle),
    .ivl_start          (ivl_start),
    .ivl_finish         (ivl_finish),
    .dec_start          (dec_start),
    .blk_comp           (blk_comp),
    .blk_next_comp      (blk_next_comp),
    .blk_open           (blk_open),
    .blocks_left        (blocks_left),
    .cfg_comp_blocks    (cfg_comp_blocks),
    .cfg_last_component (cfg_last_component),
    .coef_valid         (coef_valid),
    .coef_dc            (coef_dc),
    .coef_k             (coef_k),
    .coef_value         (coef_value),
    .blk_done           (blk_done),
    .dec_error          (dec_error),
    .dec_short          (huff_dec_short),
    .dec_wait           (dec_wait),
    .buf_wr_en          (blk_wr_en),
    .buf_wr_addr        (blk_wr_addr),
    .buf_wr_data        (blk_wr_data),
    .slot_full          (slot_full),
    .slot_mask          (slot_mask),
    .slot_block         (slot_block),
    .slot_comp          (slot_comp),
    .slot_error         (slot_error),
    .drain_slot         (drain_slot),
    .drain_free         (drain_free),
    .writer_idle        (writer_idle),
    .sts_busy           (busy),
    .sts_err_code       (err_code),
    .sts_err_short      (err_short)
  );

  jdec_sram_2p_512x16 u_blk_buf (
    .clk     (clk),
    .wr_en   (blk_wr_en),
    .wr_addr (blk_wr_addr),
    .wr_data (blk_wr_data),
    .rd_en   (blk_rd_en),
    .rd_addr (blk_rd_addr),
    .rd_data (blk_rd_data)
  );

  logic        drain_valid;
  logic [15:0] drain_data;
  logic [5:0]  drain_position;
  logic [6:0]  drain_block;
  logic [1:0]  drain_comp;
  logic        drain_error;
  logic        drain_last;

  jdec_lane_drain u_drain (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot_full   (slot_full),
    .slot_mask   (slot_mask),
    .slot_block  (slot_block),
    .slot_comp   (slot_comp),
    .slot_error  (slot_error),
    .drain_slot  (drain_slot),
    .drain_free  (drain_free),
    .buf_rd_en   (blk_rd_en),
    .buf_rd_addr (blk_rd_addr),
    .buf_rd_data (blk_rd_data),
    .rel_limit   (rel_limit_q),
    .drn_credit  (drn_credit_q),
    .drn_valid   (drain_valid),
    .drn_data    (drain_data),
    .drn_pos     (drain_position),
    .drn_block   (drain_block),
    .drn_comp    (drain_comp),
    .drn_error   (drain_error),
    .drn_last    (drain_last),
    .drain_idle  (drain_idle)
  );

  // output port registers
  logic idle;

  assign idle = writer_idle && drain_idle && front_idle && !ivl_ready && !ivl_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drn_valid <= 1'b0;
      drn_data <= '0;
      drn_pos <= '0;
      drn_block <= '0;
      drn_comp <= '0;
      drn_error <= 1'b0;
      drn_last <= 1'b0;
      sts_busy <= 1'b0;
      sts_idle <= 1'b0;
      sts_err_code <= 1'b0;
      sts_err_short <= 1'b0;
    end else begin
      drn_valid <= drain_valid;
      drn_data <= drain_data;
      drn_pos <= drain_position;
      drn_block <= drain_block;
      drn_comp <= drain_comp;
      drn_error <= drain_error;
      drn_last <= drain_last;
      sts_busy <= busy;
      sts_idle <= idle;
      sts_err_code <= err_code;
      sts_err_short <= err_short;
    end
  end

endmodule
