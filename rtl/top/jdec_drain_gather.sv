module jdec_drain_gather (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // drain link after the lane-boundary register
  input  logic        drn_valid,
  input  logic [15:0] drn_data,
  input  logic [5:0]  drn_pos,
  input  logic [6:0]  drn_block,
  input  logic [1:0]  drn_comp,
  input  logic        drn_error,
  input  logic        drn_last,

  // gathered beat towards the spine register
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [6:0]  word_slot,
  output logic [3:0]  word_beat,
  output logic        word_last,
  output logic [1:0]  word_comp,
  output logic        word_error
);

  logic        gather_valid;
  logic        gather_done;
  logic [63:0] gather_data;
  logic [6:0]  gather_slot;
  logic [3:0]  gather_beat;
  logic        gather_last;
  logic [1:0]  gather_comp;
  logic        gather_error;
  logic        flush;
  logic        start;

  // A group that ends below position 4j + 3 is known to be complete only when the block's
  // next coefficient arrives in a later group, so that coefficient pushes it out.
  assign flush = gather_valid && (gather_done || (drn_valid && drn_pos[5:2] != gather_beat));
  assign start = !gather_valid || flush;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gather_valid <= 1'b0;
      gather_done <= 1'b0;
      gather_data <= '0;
      gather_slot <= '0;
      gather_beat <= '0;
      gather_last <= 1'b0;
      gather_comp <= '0;
      gather_error <= 1'b0;
    end else if (drn_valid) begin
      gather_valid <= 1'b1;
      gather_done <= drn_last || drn_pos[1:0] == 2'd3;
      gather_slot <= drn_block;
      gather_beat <= drn_pos[5:2];
      gather_last <= drn_last;
      gather_comp <= drn_comp;
      gather_error <= drn_error;
      for (int k = 0; k < 4; k++) begin
        if (drn_pos[1:0] == 2'(k)) begin
          gather_data[16 * k +: 16] <= drn_data;
        end else if (start) begin
          gather_data[16 * k +: 16] <= '0;
        end
      end
    end else if (flush) begin
      gather_valid <= 1'b0;
    end
  end

  assign word_valid = flush;
  assign word_data = gather_data;
  assign word_slot = gather_slot;
  assign word_beat = gather_beat;
  assign word_last = gather_last;
  assign word_comp = gather_comp;
  assign word_error = gather_error;

endmodule
