module jdec_reset_sync #(
  parameter int DELAY = 2
) (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic block,
  output logic reset_out_n
);

  logic             capture_n;
  logic             seen_n;
  logic [DELAY:1]   delay_n;

  // The pin is sampled as data, without an asynchronous clear, so that the
  // internal reset is asserted as well as released on a clock edge.
  always_ff @(posedge clk) begin
    capture_n <= reset_in_n;
    seen_n <= capture_n;
    delay_n <= {delay_n[DELAY-1:1], seen_n};
    block <= ~(seen_n & (&delay_n[DELAY-1:1]));
  end

  // A multiplexer cell, because one built of gates may pulse the reset
  // while test_mode changes.
  sg13g2_mux2_1 u_bypass (
    .A0 (delay_n[DELAY]),
    .A1 (reset_in_n),
    .S  (test_mode),
    .X  (reset_out_n)
  );

endmodule
