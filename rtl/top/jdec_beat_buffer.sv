module jdec_beat_buffer (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        port_block,

  // beats from the bank capture registers
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic [2:0]  push_user,
  input  logic        push_last,

  // coefficient stream
  output logic [63:0] m_axis_tdata,
  output logic [2:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        taken
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [63:0] data;
    logic [2:0]  user;
    logic        last;
  } beat_t;

  beat_t [DEPTH-1:0] entry;
  logic [DEPTH-1:0]  valid;
  beat_t [DEPTH-1:0] entry_next;
  logic [DEPTH-1:0]  valid_next;
  logic              placed;

  assign m_axis_tvalid = valid[0] && !port_block;
  assign taken = m_axis_tvalid && m_axis_tready;

  // entry 0 drives the port, and the others move down when it is taken
  always_comb begin
    entry_next = entry;
    valid_next = valid;
    if (taken) begin
      for (int e = 0; e < DEPTH - 1; e++) begin
        entry_next[e] = entry[e + 1];
        valid_next[e] = valid[e + 1];
      end
      valid_next[DEPTH - 1] = 1'b0;
    end

    placed = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (push && !placed && !valid_next[e]) begin
        entry_next[e].data = push_data;
        entry_next[e].user = push_user;
        entry_next[e].last = push_last;
        valid_next[e] = 1'b1;
        placed = 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      entry <= '0;
      valid <= '0;
    end else begin
      entry <= entry_next;
      valid <= valid_next;
    end
  end

  assign m_axis_tdata = entry[0].data;
  assign m_axis_tuser = entry[0].user;
  assign m_axis_tlast = entry[0].last;

  // the reader counts what it has in flight, so a beat always finds room
  buffer_bound: assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !push || !valid[DEPTH - 1] || taken);

endmodule
