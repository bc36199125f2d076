module jdec_huff_predecode (
  input  logic [7:0]  symbol,
  output logic [15:0] entry
);

  logic [3:0] run;
  logic [3:0] size;

  assign run = symbol[7:4];
  assign size = symbol[3:0];

  // The run is kept one-hot in two halves so that the decoder can test it against the distance to
  // position 63 with a few gates after the table ram. Bits 15:14 are reserved and stay zero.
  assign entry[3:0] = size;
  for (genvar i = 0; i < 4; i++) begin : g_run
    assign entry[4 + i] = (run[1:0] == 2'(i));
    assign entry[8 + i] = (run[3:2] == 2'(i));
  end
  assign entry[12] = (symbol == 8'h00);
  assign entry[13] = (symbol == 8'hF0);
  assign entry[15:14] = 2'b00;

endmodule
