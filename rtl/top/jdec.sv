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
  // The boundary registers of each lane sit at its pins, so both ends of every lane port are registered.
  logic        lane0_ivl_valid;
  logic [31:0] lane0_ivl_data;
  logic [2:0]  lane0_ivl_bytes;
  logic        lane0_ivl_first;
  logic        lane0_ivl_last;
  logic        lane0_ivl_skip;
  logic [19:0] lane0_ivl_block;
  logic [19:0] lane0_ivl_count;
  logic        lane0_ivl_word_credit;
  logic        lane0_ivl_desc_credit;
  logic        lane0_cfg_we;
  logic [9:0]  lane0_cfg_addr;
  logic [31:0] lane0_cfg_wdata;
  logic        lane0_drn_valid;
  logic [15:0] lane0_drn_data;
  logic [5:0]  lane0_drn_pos;
  logic [6:0]  lane0_drn_block;
  logic [1:0]  lane0_drn_comp;
  logic        lane0_drn_error;
  logic        lane0_drn_last;
  logic        lane0_drn_credit;
  logic [19:0] lane0_rel_limit;
  logic        lane0_sts_busy;
  logic        lane0_sts_err_code;
  logic        lane0_sts_err_short;

  logic        lane1_ivl_valid;
  logic [31:0] lane1_ivl_data;
  logic [2:0]  lane1_ivl_bytes;
  logic        lane1_ivl_first;
  logic        lane1_ivl_last;
  logic        lane1_ivl_skip;
  logic [19:0] lane1_ivl_block;
  logic [19:0] lane1_ivl_count;
  logic        lane1_ivl_word_credit;
  logic        lane1_ivl_desc_credit;
  logic        lane1_cfg_we;
  logic [9:0]  lane1_cfg_addr;
  logic [31:0] lane1_cfg_wdata;
  logic        lane1_drn_valid;
  logic [15:0] lane1_drn_data;
  logic [5:0]  lane1_drn_pos;
  logic [6:0]  lane1_drn_block;
  logic [1:0]  lane1_drn_comp;
  logic        lane1_drn_error;
  logic        lane1_drn_last;
  logic        lane1_drn_credit;
  logic [19:0] lane1_rel_limit;
  logic        lane1_sts_busy;
  logic        lane1_sts_err_code;
  logic        lane1_sts_err_short;

  logic        lane2_ivl_valid;
  logic [31:0] lane2_ivl_data;
  logic [2:0]  lane2_ivl_bytes;
  logic        lane2_ivl_first;
  logic        lane2_ivl_last;
  logic        lane2_ivl_skip;
  logic [19:0] lane2_ivl_block;
  logic [19:0] lane2_ivl_count;
  logic        lane2_ivl_word_credit;
  logic        lane2_ivl_desc_credit;
  logic        lane2_cfg_we;
  logic [9:0]  lane2_cfg_addr;
  logic [31:0] lane2_cfg_wdata;
  logic        lane2_drn_valid;
  logic [15:0] lane2_drn_data;
  logic [5:0]  lane2_drn_pos;
  logic [6:0]  lane2_drn_block;
  logic [1:0]  lane2_drn_comp;
  logic        lane2_drn_error;
  logic        lane2_drn_last;
  logic        lane2_drn_credit;
  logic [19:0] lane2_rel_limit;
  logic        lane2_sts_busy;
  logic        lane2_sts_err_code;
  logic        lane2_sts_err_short;

  logic        lane3_ivl_valid;
  logic [31:0] lane3_ivl_data;
  logic [2:0]  lane3_ivl_bytes;
  logic        lane3_ivl_first;
  logic        lane3_ivl_last;
  logic        lane3_ivl_skip;
  logic [19:0] lane3_ivl_block;
  logic [19:0] lane3_ivl_count;
  logic        lane3_ivl_word_credit;
  logic        lane3_ivl_desc_credit;
  logic        lane3_cfg_we;
  logic [9:0]  lane3_cfg_addr;
  logic [31:0] lane3_cfg_wdata;
  logic        lane3_drn_valid;
  logic [15:0] lane3_drn_data;
  logic [5:0]  lane3_drn_pos;
  logic [6:0]  lane3_drn_block;
  logic [1:0]  lane3_drn_comp;
  logic        lane3_drn_error;
  logic        lane3_drn_last;
  logic        lane3_drn_credit;
  logic [19:0] lane3_rel_limit;
  logic        lane3_sts_busy;
  logic        lane3_sts_err_code;
  logic        lane3_sts_err_short;

  jdec_lane_port u_port0 (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_int_n),
    .ivl_valid            (ivl_valid[0]),
    .ivl_data             (ivl_data),
    .ivl_bytes            (ivl_bytes),
    .ivl_first            (ivl_first),
    .ivl_last             (ivl_last),
    .ivl_skip             (ivl_skip),
    .ivl_block            (ivl_block),
    .ivl_count            (ivl_count),
    .ivl_word_credit      (ivl_word_credit[0]),
    .ivl_desc_credit      (ivl_desc_credit[0]),
    .cfg_we               (cfg_we),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .drn_valid            (drn_valid[0]),
    .drn_data             (drn_data[0]),
    .drn_pos              (drn_pos[0]),
    .drn_block            (drn_block[0]),
    .drn_comp             (drn_comp[0]),
    .drn_error            (drn_error[0]),
    .drn_last             (drn_last[0]),
    .drn_credit           (drn_credit[0]),
    .rel_limit            (rel_limit),
    .sts_busy             (sts_busy[0]),
    .sts_err_code         (sts_err_code[0]),
    .sts_err_short        (sts_err_short[0]),
    .lane_ivl_valid       (lane0_ivl_valid),
    .lane_ivl_data        (lane0_ivl_data),
    .lane_ivl_bytes       (lane0_ivl_bytes),
    .lane_ivl_first       (lane0_ivl_first),
    .lane_ivl_last        (lane0_ivl_last),
    .lane_ivl_skip        (lane0_ivl_skip),
    .lane_ivl_block       (lane0_ivl_block),
    .lane_ivl_count       (lane0_ivl_count),
    .lane_ivl_word_credit (lane0_ivl_word_credit),
    .lane_ivl_desc_credit (lane0_ivl_desc_credit),
    .lane_cfg_we          (lane0_cfg_we),
    .lane_cfg_addr        (lane0_cfg_addr),
    .lane_cfg_wdata       (lane0_cfg_wdata),
    .lane_drn_valid       (lane0_drn_valid),
    .lane_drn_data        (lane0_drn_data),
    .lane_drn_pos         (lane0_drn_pos),
    .lane_drn_block       (lane0_drn_block),
    .lane_drn_comp        (lane0_drn_comp),
    .lane_drn_error       (lane0_drn_error),
    .lane_drn_last        (lane0_drn_last),
    .lane_drn_credit      (lane0_drn_credit),
    .lane_rel_limit       (lane0_rel_limit),
    .lane_sts_busy        (lane0_sts_busy),
    .lane_sts_err_code    (lane0_sts_err_code),
    .lane_sts_err_short   (lane0_sts_err_short)
  );

  jdec_lane_port u_port1 (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_int_n),
    .ivl_valid            (ivl_valid[1]),
    .ivl_data             (ivl_data),
    .ivl_bytes            (ivl_bytes),
    .ivl_first            (ivl_first),
    .ivl_last             (ivl_last),
    .ivl_skip             (ivl_skip),
    .ivl_block            (ivl_block),
    .ivl_count            (ivl_count),
    .ivl_word_credit      (ivl_word_credit[1]),
    .ivl_desc_credit      (ivl_desc_credit[1]),
    .cfg_we               (cfg_we),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .drn_valid            (drn_valid[1]),
    .drn_data             (drn_data[1]),
    .drn_pos              (drn_pos[1]),
    .drn_block            (drn_block[1]),
    .drn_comp             (drn_comp[1]),
    .drn_error            (drn_error[1]),
    .drn_last             (drn_last[1]),
    .drn_credit           (drn_credit[1]),
    .rel_limit            (rel_limit),
    .sts_busy             (sts_busy[1]),
    .sts_err_code         (sts_err_code[1]),
    .sts_err_short        (sts_err_short[1]),
    .lane_ivl_valid       (lane1_ivl_valid),
    .lane_ivl_data        (lane1_ivl_data),
    .lane_ivl_bytes       (lane1_ivl_bytes),
    .lane_ivl_first       (lane1_ivl_first),
    .lane_ivl_last        (lane1_ivl_last),
    .lane_ivl_skip        (lane1_ivl_skip),
    .lane_ivl_block       (lane1_ivl_block),
    .lane_ivl_count       (lane1_ivl_count),
    .lane_ivl_word_credit (lane1_ivl_word_credit),
    .lane_ivl_desc_credit (lane1_ivl_desc_credit),
    .lane_cfg_we          (lane1_cfg_we),
    .lane_cfg_addr        (lane1_cfg_addr),
    .lane_cfg_wdata       (lane1_cfg_wdata),
    .lane_drn_valid       (lane1_drn_valid),
    .lane_drn_data        (lane1_drn_data),
    .lane_drn_pos         (lane1_drn_pos),
    .lane_drn_block       (lane1_drn_block),
    .lane_drn_comp        (lane1_drn_comp),
    .lane_drn_error       (lane1_drn_error),
    .lane_drn_last        (lane1_drn_last),
    .lane_drn_credit      (lane1_drn_credit),
    .lane_rel_limit       (lane1_rel_limit),
    .lane_sts_busy        (lane1_sts_busy),
    .lane_sts_err_code    (lane1_sts_err_code),
    .lane_sts_err_short   (lane1_sts_err_short)
  );

  jdec_lane_port u_port2 (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_int_n),
    .ivl_valid            (ivl_valid[2]),
    .ivl_data             (ivl_data),
    .ivl_bytes            (ivl_bytes),
    .ivl_first            (ivl_first),
    .ivl_last             (ivl_last),
    .ivl_skip             (ivl_skip),
    .ivl_block            (ivl_block),
    .ivl_count            (ivl_count),
    .ivl_word_credit      (ivl_word_credit[2]),
    .ivl_desc_credit      (ivl_desc_credit[2]),
    .cfg_we               (cfg_we),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .drn_valid            (drn_valid[2]),
    .drn_data             (drn_data[2]),
    .drn_pos              (drn_pos[2]),
    .drn_block            (drn_block[2]),
    .drn_comp             (drn_comp[2]),
    .drn_error            (drn_error[2]),
    .drn_last             (drn_last[2]),
    .drn_credit           (drn_credit[2]),
    .rel_limit            (rel_limit),
    .sts_busy             (sts_busy[2]),
    .sts_err_code         (sts_err_code[2]),
    .sts_err_short        (sts_err_short[2]),
    .lane_ivl_valid       (lane2_ivl_valid),
    .lane_ivl_data        (lane2_ivl_data),
    .lane_ivl_bytes       (lane2_ivl_bytes),
    .lane_ivl_first       (lane2_ivl_first),
    .lane_ivl_last        (lane2_ivl_last),
    .lane_ivl_skip        (lane2_ivl_skip),
    .lane_ivl_block       (lane2_ivl_block),
    .lane_ivl_count       (lane2_ivl_count),
    .lane_ivl_word_credit (lane2_ivl_word_credit),
    .lane_ivl_desc_credit (lane2_ivl_desc_credit),
    .lane_cfg_we          (lane2_cfg_we),
    .lane_cfg_addr        (lane2_cfg_addr),
    .lane_cfg_wdata       (lane2_cfg_wdata),
    .lane_drn_valid       (lane2_drn_valid),
    .lane_drn_data        (lane2_drn_data),
    .lane_drn_pos         (lane2_drn_pos),
    .lane_drn_block       (lane2_drn_block),
    .lane_drn_comp        (lane2_drn_comp),
    .lane_drn_error       (lane2_drn_error),
    .lane_drn_last        (lane2_drn_last),
    .lane_drn_credit      (lane2_drn_credit),
    .lane_rel_limit       (lane2_rel_limit),
    .lane_sts_busy        (lane2_sts_busy),
    .lane_sts_err_code    (lane2_sts_err_code),
    .lane_sts_err_short   (lane2_sts_err_short)
  );

  jdec_lane_port u_port3 (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_int_n),
    .ivl_valid            (ivl_valid[3]),
    .ivl_data             (ivl_data),
    .ivl_bytes            (ivl_bytes),
    .ivl_first            (ivl_first),
    .ivl_last             (ivl_last),
    .ivl_skip             (ivl_skip),
    .ivl_block            (ivl_block),
    .ivl_count            (ivl_count),
    .ivl_word_credit      (ivl_word_credit[3]),
    .ivl_desc_credit      (ivl_desc_credit[3]),
    .cfg_we               (cfg_we),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .drn_valid            (drn_valid[3]),
    .drn_data             (drn_data[3]),
    .drn_pos              (drn_pos[3]),
    .drn_block            (drn_block[3]),
    .drn_comp             (drn_comp[3]),
    .drn_error            (drn_error[3]),
    .drn_last             (drn_last[3]),
    .drn_credit           (drn_credit[3]),
    .rel_limit            (rel_limit),
    .sts_busy             (sts_busy[3]),
    .sts_err_code         (sts_err_code[3]),
    .sts_err_short        (sts_err_short[3]),
    .lane_ivl_valid       (lane3_ivl_valid),
    .lane_ivl_data        (lane3_ivl_data),
    .lane_ivl_bytes       (lane3_ivl_bytes),
    .lane_ivl_first       (lane3_ivl_first),
    .lane_ivl_last        (lane3_ivl_last),
    .lane_ivl_skip        (lane3_ivl_skip),
    .lane_ivl_block       (lane3_ivl_block),
    .lane_ivl_count       (lane3_ivl_count),
    .lane_ivl_word_credit (lane3_ivl_word_credit),
    .lane_ivl_desc_credit (lane3_ivl_desc_credit),
    .lane_cfg_we          (lane3_cfg_we),
    .lane_cfg_addr        (lane3_cfg_addr),
    .lane_cfg_wdata       (lane3_cfg_wdata),
    .lane_drn_valid       (lane3_drn_valid),
    .lane_drn_data        (lane3_drn_data),
    .lane_drn_pos         (lane3_drn_pos),
    .lane_drn_block       (lane3_drn_block),
    .lane_drn_comp        (lane3_drn_comp),
    .lane_drn_error       (lane3_drn_error),
    .lane_drn_last        (lane3_drn_last),
    .lane_drn_credit      (lane3_drn_credit),
    .lane_rel_limit       (lane3_rel_limit),
    .lane_sts_busy        (lane3_sts_busy),
    .lane_sts_err_code    (lane3_sts_err_code),
    .lane_sts_err_short   (lane3_sts_err_short)
  );

  // the lanes' scan ports are joined into the chains in the layout
  jdec_lane u_lane0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_int_n),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        (),
    .ivl_valid       (lane0_ivl_valid),
    .ivl_data        (lane0_ivl_data),
    .ivl_bytes       (lane0_ivl_bytes),
    .ivl_first       (lane0_ivl_first),
    .ivl_last        (lane0_ivl_last),
    .ivl_skip        (lane0_ivl_skip),
    .ivl_block       (lane0_ivl_block),
    .ivl_count       (lane0_ivl_count),
    .ivl_word_credit (lane0_ivl_word_credit),
    .ivl_desc_credit (lane0_ivl_desc_credit),
    .cfg_we          (lane0_cfg_we),
    .cfg_addr        (lane0_cfg_addr),
    .cfg_wdata       (lane0_cfg_wdata),
    .drn_valid       (lane0_drn_valid),
    .drn_data        (lane0_drn_data),
    .drn_pos         (lane0_drn_pos),
    .drn_block       (lane0_drn_block),
    .drn_comp        (lane0_drn_comp),
    .drn_error       (lane0_drn_error),
    .drn_last        (lane0_drn_last),
    .drn_credit      (lane0_drn_credit),
    .rel_limit       (lane0_rel_limit),
    .sts_busy        (lane0_sts_busy),
    .sts_idle        (),
    .sts_err_code    (lane0_sts_err_code),
    .sts_err_short   (lane0_sts_err_short)
  );

  jdec_lane u_lane1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_int_n),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        (),
    .ivl_valid       (lane1_ivl_valid),
    .ivl_data        (lane1_ivl_data),
    .ivl_bytes       (lane1_ivl_bytes),
    .ivl_first       (lane1_ivl_first),
    .ivl_last        (lane1_ivl_last),
    .ivl_skip        (lane1_ivl_skip),
    .ivl_block       (lane1_ivl_block),
    .ivl_count       (lane1_ivl_count),
    .ivl_word_credit (lane1_ivl_word_credit),
    .ivl_desc_credit (lane1_ivl_desc_credit),
    .cfg_we          (lane1_cfg_we),
    .cfg_addr        (lane1_cfg_addr),
    .cfg_wdata       (lane1_cfg_wdata),
    .drn_valid       (lane1_drn_valid),
    .drn_data        (lane1_drn_data),
    .drn_pos         (lane1_drn_pos),
    .drn_block       (lane1_drn_block),
    .drn_comp        (lane1_drn_comp),
    .drn_error       (lane1_drn_error),
    .drn_last        (lane1_drn_last),
    .drn_credit      (lane1_drn_credit),
    .rel_limit       (lane1_rel_limit),
    .sts_busy        (lane1_sts_busy),
    .sts_idle        (),
    .sts_err_code    (lane1_sts_err_code),
    .sts_err_short   (lane1_sts_err_short)
  );

  jdec_lane u_lane2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_int_n),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        (),
    .ivl_valid       (lane2_ivl_valid),
    .ivl_data        (lane2_ivl_data),
    .ivl_bytes       (lane2_ivl_bytes),
    .ivl_first       (lane2_ivl_first),
    .ivl_last        (lane2_ivl_last),
    .ivl_skip        (lane2_ivl_skip),
    .ivl_block       (lane2_ivl_block),
    .ivl_count       (lane2_ivl_count),
    .ivl_word_credit (lane2_ivl_word_credit),
    .ivl_desc_credit (lane2_ivl_desc_credit),
    .cfg_we          (lane2_cfg_we),
    .cfg_addr        (lane2_cfg_addr),
    .cfg_wdata       (lane2_cfg_wdata),
    .drn_valid       (lane2_drn_valid),
    .drn_data        (lane2_drn_data),
    .drn_pos         (lane2_drn_pos),
    .drn_block       (lane2_drn_block),
    .drn_comp        (lane2_drn_comp),
    .drn_error       (lane2_drn_error),
    .drn_last        (lane2_drn_last),
    .drn_credit      (lane2_drn_credit),
    .rel_limit       (lane2_rel_limit),
    .sts_busy        (lane2_sts_busy),
    .sts_idle        (),
    .sts_err_code    (lane2_sts_err_code),
    .sts_err_short   (lane2_sts_err_short)
  );

  jdec_lane u_lane3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_int_n),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        (),
    .ivl_valid       (lane3_ivl_valid),
    .ivl_data        (lane3_ivl_data),
    .ivl_bytes       (lane3_ivl_bytes),
    .ivl_first       (lane3_ivl_first),
    .ivl_last        (lane3_ivl_last),
    .ivl_skip        (lane3_ivl_skip),
    .ivl_block       (lane3_ivl_block),
    .ivl_count       (lane3_ivl_count),
    .ivl_word_credit (lane3_ivl_word_credit),
    .ivl_desc_credit (lane3_ivl_desc_credit),
    .cfg_we          (lane3_cfg_we),
    .cfg_addr        (lane3_cfg_addr),
    .cfg_wdata       (lane3_cfg_wdata),
    .drn_valid       (lane3_drn_valid),
    .drn_data        (lane3_drn_data),
    .drn_pos         (lane3_drn_pos),
    .drn_block       (lane3_drn_block),
    .drn_comp        (lane3_drn_comp),
    .drn_error       (lane3_drn_error),
    .drn_last        (lane3_drn_last),
    .drn_credit      (lane3_drn_credit),
    .rel_limit       (lane3_rel_limit),
    .sts_busy        (lane3_sts_busy),
    .sts_idle        (),
    .sts_err_code    (lane3_sts_err_code),
    .sts_err_short   (lane3_sts_err_short)
  );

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
