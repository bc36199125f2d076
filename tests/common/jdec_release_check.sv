module jdec_release_check #(
  parameter int LANES = 4,
  parameter int BEATS = 16,
  parameter int BOUND = 6
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  port_block,
  input  logic                  scan_start,
  input  logic                  banks_ready,
  input  logic [LANES-1:0]      drn_valid,
  input  logic [LANES-1:0]      drn_last,
  input  logic [LANES-1:0][6:0] drn_block,
  input  logic [6:0]            read_slot,
  input  logic [3:0]            read_beat,
  input  logic [2:0]            pending,
  input  logic                  issue_valid,
  input  logic [LANES-1:0]      lane_granted,
  input  logic [LANES-1:0]      next_queued,
  input  logic                  m_axis_tvalid,
  input  logic                  m_axis_tready
);

  // A release starts in cycle 0, when a block's last coefficient is in the lane-boundary register and the
  // reader waits at the block's beat 0, whether or not older beats are in flight. Its beat 0 must be on offer
  // by cycle 6. It is excused when the grant decision of cycle 1 finds its lane's queue holding a beat, a
  // clear or another lane's write, or when an older block's beat is still on offer in cycle 6.
  localparam int WINDOWS = BOUND + 2;

  typedef struct {
    bit         open;
    int         age;
    int         lane;
    int         block;
    int         in_flight;
    int         untaken;
    bit         contended;
    int         shown;
  } window_t;

  window_t window [WINDOWS];

  // core cycles from the start of the run, and beats taken since the scan's start
  longint cycle = 0;
  int taken = 0;

  // counts since the scan's start, read by the bench
  int started = 0;
  int contended = 0;
  int held_back = 0;
  int dropped = 0;
  int checked = 0;
  int checked_behind = 0;
  int checked_untaken = 0;
  int fastest = 0;
  int slowest = 0;

  function automatic string summary();
    string line;
    line = $sformatf("%0d of %0d releases within %0d cycles (%0d to %0d), ", checked, started, BOUND, fastest,
                     slowest);
    line = {line, $sformatf("%0d behind beats in flight, %0d of them behind beats still to be taken; ",
                            checked_behind, checked_untaken)};
    return {line, $sformatf("%0d contended, %0d held by an older beat, %0d dropped", contended, held_back, dropped)};
  endfunction

  function automatic int offered_block();
    return taken / BEATS;
  endfunction

  task automatic miss(input window_t w);
    $display("BENCH FAIL release check: block %0d of lane %0d, finished with %0d beats in flight, %s",
             w.block, w.lane, w.in_flight, $sformatf("showed no beat 0 within %0d cycles (cycle %0d)", BOUND, cycle));
    $finish;
  endtask

  always @(posedge core_clk) begin
    int number;
    int free;
    cycle = cycle + 1;
    if (!core_rst_n) begin
      taken = 0;
      for (int w = 0; w < WINDOWS; w++) begin
        window[w].open = 1'b0;
      end
    end else begin
      // follow the open releases
      for (int w = 0; w < WINDOWS; w++) begin
        if (window[w].open) begin
          window[w].age = window[w].age + 1;
          if (scan_start || port_block || !banks_ready) begin
            window[w].open = 1'b0;
            dropped = dropped + 1;
            continue;
          end
          if (window[w].age == 1) begin
            window[w].contended = next_queued[window[w].lane] || issue_valid
                                  || (lane_granted & ~(LANES'(1) << window[w].lane)) != '0;
          end
          if (window[w].shown == 0 && m_axis_tvalid && taken == BEATS * window[w].block) begin
            window[w].shown = window[w].age;
          end
          if (window[w].age == BOUND) begin
            window[w].open = 1'b0;
            if (window[w].contended) begin
              contended = contended + 1;
            end else if (window[w].shown > 0) begin
              checked = checked + 1;
              if (window[w].in_flight > 0) begin
                checked_behind = checked_behind + 1;
              end
              if (window[w].untaken > 0) begin
                checked_untaken = checked_untaken + 1;
              end
              if (checked == 1 || window[w].shown < fastest) begin
                fastest = window[w].shown;
              end
              if (window[w].shown > slowest) begin
                slowest = window[w].shown;
              end
            end else if (m_axis_tvalid && offered_block() < window[w].block) begin
              held_back = held_back + 1;
            end else begin
              miss(window[w]);
            end
          end
        end
      end

      if (scan_start) begin
        taken = 0;
        started = 0;
        contended = 0;
        held_back = 0;
        dropped = 0;
        checked = 0;
        checked_behind = 0;
        checked_untaken = 0;
        fastest = 0;
        slowest = 0;
      end

      // cycle 0
      if (!scan_start && !port_block && banks_ready && read_beat == 4'd0) begin
        for (int i = 0; i < LANES; i++) begin
          if (drn_valid[i] && drn_last[i] && drn_block[i] == read_slot) begin
            number = offered_block() + int'(7'(read_slot - 7'(offered_block())));
            free = -1;
            for (int w = WINDOWS - 1; w >= 0; w--) begin
              if (!window[w].open) begin
                free = w;
              end
            end
            if (free < 0) begin
              $display("BENCH FAIL release check: more than %0d releases open at once", WINDOWS);
              $finish;
            end
            window[free].open = 1'b1;
            window[free].age = 0;
            window[free].lane = i;
            window[free].block = number;
            window[free].in_flight = pending;
            window[free].untaken = BEATS * number - taken;
            window[free].contended = 1'b0;
            window[free].shown = 0;
            started = started + 1;
          end
        end
      end

      if (m_axis_tvalid && m_axis_tready) begin
        taken = taken + 1;
      end
    end
  end

endmodule

// bound by module, so every top that holds the 1.3 reassembly takes it
bind jdec_reassembly jdec_release_check u_release_check (
  .core_clk      (core_clk),
  .core_rst_n    (core_rst_n),
  .port_block    (port_block),
  .scan_start    (scan_start),
  .banks_ready   (banks_ready),
  .drn_valid     (drn_valid),
  .drn_last      (drn_last),
  .drn_block     (drn_block),
  .read_slot     (read_slot),
  .read_beat     (read_beat),
  .pending       (pending),
  .issue_valid   (issue_valid),
  .lane_granted  (lane_granted),
  .next_queued   (next_queued),
  .m_axis_tvalid (m_axis_tvalid),
  .m_axis_tready (m_axis_tready)
);
