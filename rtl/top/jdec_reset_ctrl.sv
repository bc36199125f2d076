module jdec_reset_ctrl (
  input  logic core_clk,
  input  logic ctrl_clk,
  input  logic core_rst_n,
  input  logic ctrl_rst_n,
  input  logic test_mode,

  output logic core_rst_int_n,
  output logic port_block,
  output logic core_sees_ctrl_rst,

  output logic ctrl_rst_int_n,
  output logic ctrl_port_block,
  output logic ctrl_sees_core_rst
);

  // Each block rises one cycle after its pin is seen and falls with the
  // internal reset. The core reset follows its block by three core cycles and
  // the control reset by one control cycle, so the other side has taken its
  // view of the block before any flop of the domain changes.
  jdec_reset_sync #(
    .DELAY (4)
  ) u_core_sync (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .reset_in_n  (core_rst_n),
    .block       (port_block),
    .reset_out_n (core_rst_int_n)
  );

  jdec_reset_sync #(
    .DELAY (2)
  ) u_ctrl_sync (
    .clk         (ctrl_clk),
    .test_mode   (test_mode),
    .reset_in_n  (ctrl_rst_n),
    .block       (ctrl_port_block),
    .reset_out_n (ctrl_rst_int_n)
  );

  // views of the other domain

  always_ff @(posedge core_clk) begin
    core_sees_ctrl_rst <= ctrl_port_block;
  end

  always_ff @(posedge ctrl_clk) begin
    ctrl_sees_core_rst <= port_block;
  end

endmodule
