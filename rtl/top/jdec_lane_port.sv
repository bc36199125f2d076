module jdec_lane_port (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // top side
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
  input  logic        cfg_we,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        drn_valid,
  output logic [15:0] drn_data,
  output logic [5:0]  drn_pos,
  output logic [6:0]  drn_block,
  output logic [1:0]  drn_comp,
  output logic        drn_error,
  output logic        drn_last,
  input  logic        drn_credit,
  input  logic [19:0] rel_limit,
  output logic        sts_busy,
  output logic        sts_err_code,
  output logic        sts_err_short,

  // lane side
  output logic        lane_ivl_valid,
  output logic [31:0] lane_ivl_data,
  output logic [2:0]  lane_ivl_bytes,
  output logic        lane_ivl_first,
  output logic        lane_ivl_last,
  output logic        lane_ivl_skip,
  output logic [19:0] lane_ivl_block,
  output logic [19:0] lane_ivl_count,
  input  logic        lane_ivl_word_credit,
  input  logic        lane_ivl_desc_credit,
  output logic        lane_cfg_we,
  output logic [9:0]  lane_cfg_addr,
  output logic [31:0] lane_cfg_wdata,
  input  logic        lane_drn_valid,
  input  logic [15:0] lane_drn_data,
  input  logic [5:0]  lane_drn_pos,
  input  logic [6:0]  lane_drn_block,
  input  logic [1:0]  lane_drn_comp,
  input  logic        lane_drn_error,
  input  logic        lane_drn_last,
  output logic        lane_drn_credit,
  output logic [19:0] lane_rel_limit,
  input  logic        lane_sts_busy,
  input  logic        lane_sts_err_code,
  input  logic        lane_sts_err_short
);

  // towards the lane
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_ivl_valid <= 1'b0;
      lane_ivl_data <= '0;
      lane_ivl_bytes <= '0;
      lane_ivl_first <= 1'b0;
      lane_ivl_last <= 1'b0;
      lane_ivl_skip <= 1'b0;
      lane_ivl_block <= '0;
      lane_ivl_count <= '0;
      lane_cfg_we <= 1'b0;
      lane_cfg_addr <= '0;
      lane_cfg_wdata <= '0;
      lane_drn_credit <= 1'b0;
      lane_rel_limit <= '0;
    end else begin
      lane_ivl_valid <= ivl_valid;
      lane_ivl_data <= ivl_data;
      lane_ivl_bytes <= ivl_bytes;
      lane_ivl_first <= ivl_first;
      lane_ivl_last <= ivl_last;
      lane_ivl_skip <= ivl_skip;
      lane_ivl_block <= ivl_block;
      lane_ivl_count <= ivl_count;
      lane_cfg_we <= cfg_we;
      lane_cfg_addr <= cfg_addr;
      lane_cfg_wdata <= cfg_wdata;
      lane_drn_credit <= drn_credit;
      lane_rel_limit <= rel_limit;
    end
  end

  // from the lane
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ivl_word_credit <= 1'b0;
      ivl_desc_credit <= 1'b0;
      drn_valid <= 1'b0;
      drn_data <= '0;
      drn_pos <= '0;
      drn_block <= '0;
      drn_comp <= '0;
      drn_error <= 1'b0;
      drn_last <= 1'b0;
      sts_busy <= 1'b0;
      sts_err_code <= 1'b0;
      sts_err_short <= 1'b0;
    end else begin
      ivl_word_credit <= lane_ivl_word_credit;
      ivl_desc_credit <= lane_ivl_desc_credit;
      drn_valid <= lane_drn_valid;
      drn_data <= lane_drn_data;
      drn_pos <= lane_drn_pos;
      drn_block <= lane_drn_block;
      drn_comp <= lane_drn_comp;
      drn_error <= lane_drn_error;
      drn_last <= lane_drn_last;
      sts_busy <= lane_sts_busy;
      sts_err_code <= lane_sts_err_code;
      sts_err_short <= lane_sts_err_short;
    end
  end

endmodule
