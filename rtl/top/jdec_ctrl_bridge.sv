module jdec_ctrl_bridge (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        ctrl_sees_core_rst,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_wdata,
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_rdata,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        port_block,
  input  logic        core_sees_ctrl_rst,

  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic        request_toggle;
  logic        pending;
  logic        acknowledge_toggle;
  logic        answered;
  logic        aborted;
  logic [31:0] rdata_held;
  logic        error_held;

  // control end

  assign answered = pending & (acknowledge_toggle == request_toggle);
  assign aborted = pending & ctrl_sees_core_rst;

  // The toggle returns to zero only while the core end is held, which the
  // reset structure guarantees before the control side sees the core reset.
  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      request_toggle <= 1'b0;
      pending <= 1'b0;
    end else if (ctrl_sees_core_rst) begin
      request_toggle <= 1'b0;
      pending <= 1'b0;
    end else if (request_valid) begin
      request_toggle <= ~request_toggle;
      pending <= 1'b1;
    end else if (answered) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      access_write <= 1'b0;
      access_address <= 10'd0;
      access_wdata <= 32'd0;
    end else if (request_valid) begin
      access_write <= request_write;
      access_address <= request_address;
      access_wdata <= request_wdata;
    end
  end

  assign response_valid = answered | aborted;
  assign response_error = aborted | error_held;
  assign response_rdata = rdata_held;

  // core end

  // The access fields come straight from control flops. They are held for a
  // whole control cycle and timed at one core period.
  assign access_valid = ~port_block & ~core_sees_ctrl_rst & (request_toggle != acknowledge_toggle);

  // The acknowledge returns to zero while the control end is blocked, to
  // match the request toggle that the control reset is about to clear.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (core_sees_ctrl_rst) begin
      acknowledge_toggle <= 1'b0;
    end else if (access_valid) begin
      acknowledge_toggle <= request_toggle;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rdata_held <= 32'd0;
      error_held <= 1'b0;
    end else if (access_valid) begin
      rdata_held <= access_rdata;
      error_held <= access_error;
    end
  end

  // request rules
  request_alone: assert property (@(posedge ctrl_clk) disable iff (!ctrl_rst_n)
    request_valid |-> ~pending & ~ctrl_sees_core_rst);

endmodule
