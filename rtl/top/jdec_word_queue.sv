module jdec_word_queue (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // from the gather register
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [6:0]  word_slot,
  input  logic [3:0]  word_beat,
  input  logic        word_last,
  input  logic [1:0]  word_comp,
  input  logic        word_error,

  // oldest beat, offered to its bank
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [6:0]  head_slot,
  output logic [3:0]  head_beat,
  output logic        head_last,
  output logic [1:0]  head_comp,
  output logic        head_error,
  input  logic        head_taken,

  output logic        queued,
  output logic        credit
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [63:0] data;
    logic [6:0]  slot;
    logic [3:0]  beat;
    logic        last;
    logic [1:0]  comp;
    logic        error;
  } word_t;

  word_t                   spine;
  logic                    spine_valid;
  word_t [DEPTH-1:0]       entry;
  logic [1:0]              read_index;
  logic [1:0]              write_index;
  logic [2:0]              count;
  word_t                   head;
  logic                    push;
  logic                    pop;

  // spine register, at the bank group
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      spine_valid <= 1'b0;
      spine <= '0;
    end else begin
      spine_valid <= word_valid;
      if (word_valid) begin
        spine.data <= word_data;
        spine.slot <= word_slot;
        spine.beat <= word_beat;
        spine.last <= word_last;
        spine.comp <= word_comp;
        spine.error <= word_error;
      end
    end
  end

  // The spine register offers its beat to the bank directly while the queue is empty, which
  // the 6-cycle release depends on. A beat that is not taken at once joins the queue.
  assign queued = count != 3'd0;
  assign head = queued ? entry[read_index] : spine;
  assign head_valid = queued || spine_valid;
  assign pop = head_taken && queued;
  assign push = spine_valid && !(head_taken && !queued);

  // The spine's beat is copied into the free entry in every valid cycle and counted only when
  // it stays, so the grant reaches two pointers and not the entries' 79-bit enables.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      entry <= '0;
      read_index <= '0;
      write_index <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (spine_valid) begin
        entry[write_index] <= spine;
      end
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
      credit <= head_taken;
    end
  end

  assign head_data = head.data;
  assign head_slot = head.slot;
  assign head_beat = head.beat;
  assign head_last = head.last;
  assign head_comp = head.comp;
  assign head_error = head.error;

  // the lane's four gather credits keep the copy off live entries
  queue_bound: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !spine_valid || count != 3'(DEPTH));

endmodule
