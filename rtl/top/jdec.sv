module jdec (
  input  logic        core_clk,
  input  logic        ctrl_clk,
  input  logic        core_rst_n,
  input  logic        ctrl_rst_n,

  // scan data stream
  input  logic [31:0] s_axis_tdata,
  input  logic [3:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // coefficient stream
  output logic [63:0] m_axis_tdata,
  output logic [2:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // register slave
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int LANES = 4;

  logic        core_rst_int_n;
  logic        port_block;
  logic        core_sees_ctrl_rst;
  logic        ctrl_rst_int_n;
  logic        ctrl_port_block;
  logic        ctrl_sees_core_rst;

  logic        request_valid;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_wdata;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_error;

  logic        scan_start;
  logic        scan_busy;
  logic        scan_done;
  logic        scan_error;
  logic        scan_ready;
  logic        snapshot;
  logic        cfg_we;
  logic [9:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_arith;
  logic        cfg_precision12;
  logic [1:0]  cfg_components;
  logic [19:0] cfg_mcu_count;
  logic [15:0] cfg_restart;
  logic [2:0]  cfg_comp_blocks0;
  logic [2:0]  cfg_comp_blocks1;
  logic [2:0]  cfg_comp_blocks2;

  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;
  logic [2:0]  word_bytes;
  logic        word_first;
  logic        word_last;
  logic [2:0]  word_lost;
  logic        word_end;
  logic        word_truncated;
  logic        first_beat;
  logic        stream_ended;
  logic        err_marker;
  logic        err_restart;
  logic        err_truncated;
  logic        err_extra;
  logic [31:0] lane_busy_count0;
  logic [31:0] lane_busy_count1;
  logic [31:0] lane_busy_count2;
  logic [31:0] lane_busy_count3;
  logic [19:0] total_blocks;

  logic [3:0]  ivl_valid;
  logic [31:0] ivl_data;
  logic [2:0]  ivl_bytes;
  logic        ivl_first;
  logic        ivl_last;
  logic        ivl_skip;
  logic [19:0] ivl_block;
  logic [19:0] ivl_count;
  logic [3:0]  ivl_word_credit;
  logic [3:0]  ivl_desc_credit;
  logic [3:0]  sts_busy;
  logic [3:0]  sts_err_code;
  logic [3:0]  sts_err_short;

  logic [3:0]        drn_valid;
  logic [3:0][15:0]  drn_data;
  logic [3:0][5:0]   drn_pos;
  logic [3:0][6:0]   drn_block;
  logic [3:0][1:0]   drn_comp;
  logic [3:0]        drn_error;
  logic [3:0]        drn_last;
  logic [3:0]        drn_credit;
  logic [19:0]       rel_limit;
  logic              block_out;
  logic              all_blocks_out;
  logic              banks_ready;

  // resets
  jdec_reset_ctrl u_reset (
    .core_clk           (core_clk),
    .ctrl_clk           (ctrl_clk),
    .core_rst_n         (core_rst_n),
    .ctrl_rst_n         (ctrl_rst_n),
    .test_mode          (test_mode),
    .core_rst_int_n     (core_rst_int_n),
    .port_block         (port_block),
    .core_sees_ctrl_rst (core_sees_ctrl_rst),
    .ctrl_rst_int_n     (ctrl_rst_int_n),
    .ctrl_port_block    (ctrl_port_block),
    .ctrl_sees_core_rst (ctrl_sees_core_rst)
  );

  // control clock side
  jdec_axil_regs u_axil_regs (
    .ctrl_clk           (ctrl_clk),
    .ctrl_rst_n         (ctrl_rst_int_n),
    .ctrl_port_block    (ctrl_port_block),
    .ctrl_sees_core_rst (ctrl_sees_core_rst),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .irq                (irq),
    .scan_busy          (scan_busy),
    .scan_done          (scan_done),
    .scan_error         (scan_error),
    .scan_ready         (scan_ready),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .response_valid     (response_valid),
    .response_error     (response_error),
    .response_rdata     (response_rdata)
  );

  jdec_ctrl_bridge u_bridge (
    .ctrl_clk           (ctrl_clk),
    .ctrl_rst_n         (ctrl_rst_int_n),
    .ctrl_sees_core_rst (ctrl_sees_core_rst),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .response_valid     (response_valid),
    .response_error     (response_error),
    .response_rdata     (response_rdata),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_int_n),
    .port_block         (port_block),
    .core_sees_ctrl_rst (core_sees_ctrl_rst),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .access_error       (access_error)
  );

  // core register file
  jdec_core_regs u_core_regs (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_int_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .access_error     (access_error),
    .scan_start       (scan_start),
    .scan_busy        (scan_busy),
    .scan_done        (scan_done),
    .scan_error       (scan_error),
    .scan_ready       (scan_ready),
    .snapshot         (snapshot),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_arith        (cfg_arith),
    .cfg_precision12  (cfg_precision12),
    .cfg_components   (cfg_components),
    .cfg_mcu_count    (cfg_mcu_count),
    .cfg_restart      (cfg_restart),
    .cfg_comp_blocks0 (cfg_comp_blocks0),
    .cfg_comp_blocks1 (cfg_comp_blocks1),
    .cfg_comp_blocks2 (cfg_comp_blocks2),
    .err_code         (|sts_err_code),
    .err_short        (|sts_err_short),
    .err_restart      (err_restart),
    .err_truncated    (err_truncated),
    .err_marker       (err_marker),
    .err_extra        (err_extra),
    .lane_busy_count0 (lane_busy_count0),
    .lane_busy_count1 (lane_busy_count1),
    .lane_busy_count2 (lane_busy_count2),
    .lane_busy_count3 (lane_busy_count3),
    .first_beat       (first_beat),
    .stream_ended     (stream_ended),
    .block_out        (block_out),
    .all_blocks_out   (all_blocks_out),
    .banks_ready      (banks_ready)
  );

  // stream side
  jdec_marker_scanner u_scanner (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_int_n),
    .scan_start     (scan_start),
    .port_block     (port_block),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_data      (word_data),
    .word_bytes     (word_bytes),
    .word_first     (word_first),
    .word_last      (word_last),
    .word_lost      (word_lost),
    .word_end       (word_end),
    .word_truncated (word_truncated),
    .first_beat     (first_beat),
    .stream_ended   (stream_ended),
    .err_marker     (err_marker),
    .err_restart    (err_restart)
  );

  jdec_dispatcher u_dispatcher (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_int_n),
    .scan_start       (scan_start),
    .cfg_components   (cfg_components),
    .cfg_mcu_count    (cfg_mcu_count),
    .cfg_restart      (cfg_restart),
    .cfg_comp_blocks0 (cfg_comp_blocks0),
    .cfg_comp_blocks1 (cfg_comp_blocks1),
    .cfg_comp_blocks2 (cfg_comp_blocks2),
    .word_valid       (word_valid),
    .word_ready       (word_ready),
    .word_data        (word_data),
    .word_bytes       (word_bytes),
    .word_first       (word_first),
    .word_last        (word_last),
    .word_lost        (word_lost),
    .word_end         (word_end),
    .word_truncated   (word_truncated),
    .ivl_valid        (ivl_valid),
    .ivl_data         (ivl_data),
    .ivl_bytes        (ivl_bytes),
    .ivl_first        (ivl_first),
    .ivl_last         (ivl_last),
    .ivl_skip         (ivl_skip),
    .ivl_block        (ivl_block),
    .ivl_count        (ivl_count),
    .ivl_word_credit  (ivl_word_credit),
    .ivl_desc_credit  (ivl_desc_credit),
    .sts_busy         (sts_busy),
    .lane_busy_count0 (lane_busy_count0),
    .lane_busy_count1 (lane_busy_count1),
    .lane_busy_count2 (lane_busy_count2),
    .lane_busy_count3 (lane_busy_count3),
    .total_blocks     (total_blocks),
    .err_truncated    (err_truncated),
    .err_extra        (err_extra)
  );

  // lanes and their boundary registers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        lane_ivl_valid;
    logic [31:0] lane_ivl_data;
    logic [2:0]  lane_ivl_bytes;
    logic        lane_ivl_first;
    logic        lane_ivl_last;
    logic        lane_ivl_skip;
    logic [19:0] lane_ivl_block;
    logic [19:0] lane_ivl_count;
    logic        lane_ivl_word_credit;
    logic        lane_ivl_desc_credit;
    logic        lane_cfg_we;
    logic [9:0]  lane_cfg_addr;
    logic [31:0] lane_cfg_wdata;
    logic        lane_drn_valid;
    logic [15:0] lane_drn_data;
    logic [5:0]  lane_drn_pos;
    logic [6:0]  lane_drn_block;
    logic [1:0]  lane_drn_comp;
    logic        lane_drn_error;
    logic        lane_drn_last;
    logic        lane_drn_credit;
    logic [19:0] lane_rel_limit;
    logic        lane_sts_busy;
    logic        lane_sts_err_code;
    logic        lane_sts_err_short;

    jdec_lane_port u_port (
      .core_clk             (core_clk),
      .core_rst_n           (core_rst_int_n),
      .ivl_valid            (ivl_valid[lane]),
      .ivl_data             (ivl_data),
      .ivl_bytes            (ivl_bytes),
      .ivl_first            (ivl_first),
      .ivl_last             (ivl_last),
      .ivl_skip             (ivl_skip),
      .ivl_block            (ivl_block),
      .ivl_count            (ivl_count),
      .ivl_word_credit      (ivl_word_credit[lane]),
      .ivl_desc_credit      (ivl_desc_credit[lane]),
      .cfg_we               (cfg_we),
      .cfg_addr             (cfg_addr),
      .cfg_wdata            (cfg_wdata),
      .drn_valid            (drn_valid[lane]),
      .drn_data             (drn_data[lane]),
      .drn_pos              (drn_pos[lane]),
      .drn_block            (drn_block[lane]),
      .drn_comp             (drn_comp[lane]),
      .drn_error            (drn_error[lane]),
      .drn_last             (drn_last[lane]),
      .drn_credit           (drn_credit[lane]),
      .rel_limit            (rel_limit),
      .sts_busy             (sts_busy[lane]),
      .sts_err_code         (sts_err_code[lane]),
      .sts_err_short        (sts_err_short[lane]),
      .lane_ivl_valid       (lane_ivl_valid),
      .lane_ivl_data        (lane_ivl_data),
      .lane_ivl_bytes       (lane_ivl_bytes),
      .lane_ivl_first       (lane_ivl_first),
      .lane_ivl_last        (lane_ivl_last),
      .lane_ivl_skip        (lane_ivl_skip),
      .lane_ivl_block       (lane_ivl_block),
      .lane_ivl_count       (lane_ivl_count),
      .lane_ivl_word_credit (lane_ivl_word_credit),
      .lane_ivl_desc_credit (lane_ivl_desc_credit),
      .lane_cfg_we          (lane_cfg_we),
      .lane_cfg_addr        (lane_cfg_addr),
      .lane_cfg_wdata       (lane_cfg_wdata),
      .lane_drn_valid       (lane_drn_valid),
      .lane_drn_data        (lane_drn_data),
      .lane_drn_pos         (lane_drn_pos),
      .lane_drn_block       (lane_drn_block),
      .lane_drn_comp        (lane_drn_comp),
      .lane_drn_error       (lane_drn_error),
      .lane_drn_last        (lane_drn_last),
      .lane_drn_credit      (lane_drn_credit),
      .lane_rel_limit       (lane_rel_limit),
      .lane_sts_busy        (lane_sts_busy),
      .lane_sts_err_code    (lane_sts_err_code),
      .lane_sts_err_short   (lane_sts_err_short)
    );

    // the lanes' scan ports are joined into the chains in the layout
    jdec_lane u_lane (
      .core_clk        (core_clk),
      .core_rst_n      (core_rst_int_n),
      .scan_en         (scan_en),
      .scan_in         (8'd0),
      .scan_out        (),
      .ivl_valid       (lane_ivl_valid),
      .ivl_data        (lane_ivl_data),
      .ivl_bytes       (lane_ivl_bytes),
      .ivl_first       (lane_ivl_first),
      .ivl_last        (lane_ivl_last),
      .ivl_skip        (lane_ivl_skip),
      .ivl_block       (lane_ivl_block),
      .ivl_count       (lane_ivl_count),
      .ivl_word_credit (lane_ivl_word_credit),
      .ivl_desc_credit (lane_ivl_desc_credit),
      .cfg_we          (lane_cfg_we),
      .cfg_addr        (lane_cfg_addr),
      .cfg_wdata       (lane_cfg_wdata),
      .drn_valid       (lane_drn_valid),
      .drn_data        (lane_drn_data),
      .drn_pos         (lane_drn_pos),
      .drn_block       (lane_drn_block),
      .drn_comp        (lane_drn_comp),
      .drn_error       (lane_drn_error),
      .drn_last        (lane_drn_last),
      .drn_credit      (lane_drn_credit),
      .rel_limit       (lane_rel_limit),
      .sts_busy        (lane_sts_busy),
      .sts_idle        (),
      .sts_err_code    (lane_sts_err_code),
      .sts_err_short   (lane_sts_err_short)
    );
  end

  // reassembly and output
  jdec_reassembly u_reassembly (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_int_n),
    .port_block     (port_block),
    .scan_start     (scan_start),
    .total_blocks   (total_blocks),
    .drn_valid      (drn_valid),
    .drn_data       (drn_data),
    .drn_pos        (drn_pos),
    .drn_block      (drn_block),
    .drn_comp       (drn_comp),
    .drn_error      (drn_error),
    .drn_last       (drn_last),
    .drn_credit     (drn_credit),
    .rel_limit      (rel_limit),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .block_out      (block_out),
    .all_blocks_out (all_blocks_out),
    .banks_ready    (banks_ready)
  );

  assign scan_out = '0;

endmodule
