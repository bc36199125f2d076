module jdec_axil_regs (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        ctrl_port_block,
  input  logic        ctrl_sees_core_rst,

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

  input  logic        scan_busy,
  input  logic        scan_done,
  input  logic        scan_error,
  input  logic        scan_ready,

  output logic        request_valid,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  // word addresses

  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] IRQ_ENABLE = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;

  // address and data capture

  logic        aw_held;
  logic [9:0]  aw_address;
  logic        w_held;
  logic [31:0] w_data;
  logic        w_full;
  logic        ar_held;
  logic [9:0]  ar_address;
  logic        b_valid;
  logic        b_error;
  logic        r_valid;
  logic        r_error;
  logic [31:0] r_data;

  assign s_axil_awready = ~aw_held & ~ctrl_port_block;
  assign s_axil_wready = ~w_held & ~ctrl_port_block;
  assign s_axil_arready = ~ar_held & ~ctrl_port_block;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      if (s_axil_awvalid & s_axil_awready) begin
        aw_held <= 1'b1;
      end else if (b_valid & s_axil_bready) begin
        aw_held <= 1'b0;
      end
      if (s_axil_wvalid & s_axil_wready) begin
        w_held <= 1'b1;
      end else if (b_valid & s_axil_bready) begin
        w_held <= 1'b0;
      end
      if (s_axil_arvalid & s_axil_arready) begin
        ar_held <= 1'b1;
      end else if (r_valid & s_axil_rready) begin
        ar_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      aw_address <= 10'd0;
      w_data <= 32'd0;
      w_full <= 1'b0;
      ar_address <= 10'd0;
    end else begin
      if (s_axil_awvalid & s_axil_awready) begin
        aw_address <= s_axil_awaddr[11:2];
      end
      if (s_axil_wvalid & s_axil_wready) begin
        w_data <= s_axil_wdata;
        w_full <= &s_axil_wstrb;
      end
      if (s_axil_arvalid & s_axil_arready) begin
        ar_address <= s_axil_araddr[11:2];
      end
    end
  end

  // access sequencing

  logic       active;
  logic       active_write;
  logic       write_ready;
  logic       read_ready;
  logic       start_write;
  logic       start_read;
  logic [9:0] address;
  logic       core_target;
  logic       refused;

  // writes go before reads
  assign write_ready = aw_held & w_held & ~b_valid & ~active;
  assign read_ready = ar_held & ~r_valid & ~active;
  assign start_write = write_ready & ~ctrl_port_block;
  assign start_read = read_ready & ~write_ready & ~ctrl_port_block;
  assign address = write_ready ? aw_address : ar_address;

  // core-domain registers
  always_comb begin
    case (address)
      10'h004,
      10'h005,
      10'h006,
      10'h007,
      10'h008,
      10'h009,
      10'h00A,
      10'h00C,
      10'h010,
      10'h011,
      10'h012,
      10'h014,
      10'h015,
      10'h016,
      10'h017: core_target = 1'b1;
      default: core_target = (address[9:6] == 4'b0100) | (address[9:8] == 2'b10);
    endcase
  end

  assign refused = (start_write & ~w_full) | (core_target & ctrl_sees_core_rst);
  assign request_valid = (start_write | start_read) & core_target & ~refused;
  assign request_write = start_write;
  assign request_address = address;
  assign request_wdata = w_data;

  // status samples

  logic       busy_sample;
  logic       done_sample;
  logic       error_sample;
  logic       ready_sample;
  logic [1:0] irq_enable;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      busy_sample <= 1'b0;
      done_sample <= 1'b0;
      error_sample <= 1'b0;
      ready_sample <= 1'b0;
      irq <= 1'b0;
    end else begin
      busy_sample <= scan_busy;
      done_sample <= scan_done;
      error_sample <= scan_error;
      ready_sample <= scan_ready;
      irq <= (done_sample & irq_enable[0]) | (error_sample & irq_enable[1]);
    end
  end

  // local registers

  logic [31:0] local_rdata;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      irq_enable <= 2'd0;
    end else if (start_write & w_full & (address == IRQ_ENABLE)) begin
      irq_enable <= w_data[1:0];
    end
  end

  always_comb begin
    case (address)
      ID: local_rdata = 32'h4A444543;
      IRQ_ENABLE: local_rdata = {30'd0, irq_enable};
      STATUS: local_rdata = {27'd0, ctrl_sees_core_rst, ready_sample, error_sample, done_sample, busy_sample};
      default: local_rdata = 32'd0;
    endcase
  end

  // responses

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      active <= 1'b0;
      active_write <= 1'b0;
      b_valid <= 1'b0;
      b_error <= 1'b0;
      r_valid <= 1'b0;
      r_error <= 1'b0;
      r_data <= 32'd0;
    end else begin
      if (request_valid) begin
        active <= 1'b1;
        active_write <= start_write;
      end else if (response_valid) begin
        active <= 1'b0;
      end

      if (start_write & ~request_valid) begin
        b_valid <= 1'b1;
        b_error <= refused;
      end else if (response_valid & active_write) begin
        b_valid <= 1'b1;
        b_error <= response_error;
      end else if (s_axil_bready) begin
        b_valid <= 1'b0;
      end

      if (start_read & ~request_valid) begin
        r_valid <= 1'b1;
        r_error <= refused;
        r_data <= refused ? 32'd0 : local_rdata;
      end else if (response_valid & ~active_write) begin
        r_valid <= 1'b1;
        r_error <= response_error;
        r_data <= response_error ? 32'd0 : response_rdata;
      end else if (s_axil_rready) begin
        r_valid <= 1'b0;
      end
    end
  end

  assign s_axil_bvalid = b_valid;
  assign s_axil_bresp = {b_error, 1'b0};
  assign s_axil_rvalid = r_valid;
  assign s_axil_rresp = {r_error, 1'b0};
  assign s_axil_rdata = r_data;

endmodule
