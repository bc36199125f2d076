module jdec_core_regs (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic        access_error,

  output logic        scan_start,
  output logic        scan_busy,
  output logic        scan_done,
  output logic        scan_error,
  output logic        scan_ready,
  output logic        snapshot,

  output logic        cfg_we,
  output logic [9:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  output logic        cfg_arith,
  output logic        cfg_precision12,
  output logic [1:0]  cfg_components,
  output logic [19:0] cfg_mcu_count,
  output logic [15:0] cfg_restart,
  output logic [2:0]  cfg_comp_blocks0,
  output logic [2:0]  cfg_comp_blocks1,
  output logic [2:0]  cfg_comp_blocks2,

  input  logic        err_code,
  input  logic        err_short,
  input  logic        err_restart,
  input  logic        err_truncated,
  input  logic        err_marker,
  input  logic        err_extra,

  input  logic [31:0] lane_busy_count0,
  input  logic [31:0] lane_busy_count1,
  input  logic [31:0] lane_busy_count2,
  input  logic [31:0] lane_busy_count3,

  input  logic        first_beat,
  input  logic        stream_ended,
  input  logic        block_out,
  input  logic        all_blocks_out,
  input  logic        banks_ready
);

  // word addresses

  localparam logic [9:0] CONTROL = 10'h004;
  localparam logic [9:0] SCAN_MODE = 10'h005;
  localparam logic [9:0] MCU_COUNT = 10'h006;
  localparam logic [9:0] RESTART_INTERVAL = 10'h007;
  localparam logic [9:0] COMPONENT0 = 10'h008;
  localparam logic [9:0] COMPONENT1 = 10'h009;
  localparam logic [9:0] COMPONENT2 = 10'h00A;
  localparam logic [9:0] ARITH_COND = 10'h00C;
  localparam logic [9:0] ERROR_FLAGS = 10'h010;
  localparam logic [9:0] BLOCKS_OUT = 10'h011;
  localparam logic [9:0] SCAN_CYCLES = 10'h012;
  localparam logic [9:0] LANE_BUSY0 = 10'h014;
  localparam logic [9:0] LANE_BUSY1 = 10'h015;
  localparam logic [9:0] LANE_BUSY2 = 10'h016;
  localparam logic [9:0] LANE_BUSY3 = 10'h017;

  // access decode

  logic huff_code;
  logic huff_symbol;
  logic config_target;
  logic config_write;
  logic control_write;
  logic start_request;
  logic start_accepted;
  logic clear_done;
  logic clear_error;
  logic snapshot_request;
  logic scan_end;

  assign huff_code = access_address[9:6] == 4'b0100;
  assign huff_symbol = access_address[9:8] == 2'b10;

  always_comb begin
    case (access_address)
      SCAN_MODE,
      MCU_COUNT,
      RESTART_INTERVAL,
      COMPONENT0,
      COMPONENT1,
      COMPONENT2,
      ARITH_COND: config_target = 1'b1;
      default: config_target = huff_code | huff_symbol;
    endcase
  end

  assign config_write = access_valid & access_write & config_target & ~scan_busy;
  assign control_write = access_valid & access_write & (access_address == CONTROL);
  assign start_request = control_write & access_wdata[0];
  assign start_accepted = start_request & ~scan_busy & banks_ready;
  assign clear_done = control_write & access_wdata[1];
  assign clear_error = control_write & access_wdata[2];
  assign snapshot_request = (control_write & access_wdata[3]) | scan_end;

  assign access_error = access_write & ((config_target & scan_busy) | (start_request & ~start_accepted));

  // scan configuration

  logic [3:0]  scan_mode;
  logic [4:0]  component0;
  logic [4:0]  component1;
  logic [4:0]  component2;
  logic [31:0] arith_cond;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scan_mode <= 4'd0;
      cfg_mcu_count <= 20'd0;
      cfg_restart <= 16'd0;
      component0 <= 5'd1;
      component1 <= 5'd1;
      component2 <= 5'd1;
      arith_cond <= 32'h05051010;
    end else if (config_write) begin
      case (access_address)
        SCAN_MODE: scan_mode <= access_wdata[3:0];
        MCU_COUNT: cfg_mcu_count <= access_wdata[19:0];
        RESTART_INTERVAL: cfg_restart <= access_wdata[15:0];
        COMPONENT0: component0 <= {access_wdata[5:4], access_wdata[2:0]};
        COMPONENT1: component1 <= {access_wdata[5:4], access_wdata[2:0]};
        COMPONENT2: component2 <= {access_wdata[5:4], access_wdata[2:0]};
        ARITH_COND: arith_cond <= access_wdata;
        default: ;
      endcase
    end
  end

  assign cfg_arith = scan_mode[0];
  assign cfg_precision12 = scan_mode[1];
  assign cfg_components = scan_mode[3:2];
  assign cfg_comp_blocks0 = component0[2:0];
  assign cfg_comp_blocks1 = component1[2:0];
  assign cfg_comp_blocks2 = component2[2:0];

  // lane write bus

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_we <= 1'b0;
      cfg_addr <= 10'd0;
      cfg_wdata <= 32'd0;
    end else begin
      cfg_we <= config_write;
      if (config_write) begin
        cfg_addr <= access_address;
        cfg_wdata <= access_wdata;
      end
    end
  end

  // scan state

  logic        counting;
  logic [15:0] cycle_low;
  logic [15:0] cycle_high;
  logic        low_full;
  logic [31:0] cycle_next;
  logic [31:0] scan_cycles;
  logic [23:0] blocks_out;
  logic [5:0]  error_flags;
  logic [5:0]  error_set;

  // The stream and output levels of the previous scan clear on the edge that
  // raises scan_start, so they are ignored in that cycle.
  assign scan_end = scan_busy & ~scan_start & stream_ended & all_blocks_out;
  assign scan_ready = ~scan_busy & banks_ready;
  assign error_set = {err_extra, err_marker, err_truncated, err_restart, err_short, err_code};

  // The carry into the upper half comes from a flop, so the two halves of
  // the cycle count add in parallel.
  assign cycle_next = {cycle_high + {15'd0, low_full}, cycle_low + 16'd1};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scan_start <= 1'b0;
      scan_busy <= 1'b0;
      scan_done <= 1'b0;
      scan_error <= 1'b0;
      snapshot <= 1'b0;
    end else begin
      scan_start <= start_accepted;
      snapshot <= snapshot_request;
      if (start_accepted) begin
        scan_busy <= 1'b1;
      end else if (scan_end) begin
        scan_busy <= 1'b0;
      end
      if (scan_end) begin
        scan_done <= 1'b1;
      end else if (clear_done) begin
        scan_done <= 1'b0;
      end
      if (|error_set) begin
        scan_error <= 1'b1;
      end else if (clear_error) begin
        scan_error <= 1'b0;
      end
    end
  end

  // error causes
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_flags <= 6'd0;
    end else if (start_accepted | clear_error) begin
      error_flags <= error_set;
    end else begin
      error_flags <= error_flags | error_set;
    end
  end

  // scan counters

  // SCAN_CYCLES is taken at every block out, so after the last block it
  // holds the span from the first beat to the last beat, both counted.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      counting <= 1'b0;
      cycle_low <= 16'd0;
      cycle_high <= 16'd0;
      low_full <= 1'b0;
      scan_cycles <= 32'd0;
      blocks_out <= 24'd0;
    end else if (start_accepted) begin
      counting <= 1'b0;
      cycle_low <= 16'd0;
      cycle_high <= 16'd0;
      low_full <= 1'b0;
      scan_cycles <= 32'd0;
      blocks_out <= 24'd0;
    end else begin
      if (first_beat) begin
        counting <= 1'b1;
      end else if (scan_end) begin
        counting <= 1'b0;
      end
      if (counting | first_beat) begin
        cycle_low <= cycle_next[15:0];
        cycle_high <= cycle_next[31:16];
        low_full <= &cycle_next[15:0];
      end
      if (block_out) begin
        scan_cycles <= cycle_next;
        blocks_out <= blocks_out + 24'd1;
      end
    end
  end

  // lane busy snapshots

  logic [31:0] lane_busy0;
  logic [31:0] lane_busy1;
  logic [31:0] lane_busy2;
  logic [31:0] lane_busy3;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_busy0 <= 32'd0;
      lane_busy1 <= 32'd0;
      lane_busy2 <= 32'd0;
      lane_busy3 <= 32'd0;
    end else if (snapshot_request) begin
      lane_busy0 <= lane_busy_count0;
      lane_busy1 <= lane_busy_count1;
      lane_busy2 <= lane_busy_count2;
      lane_busy3 <= lane_busy_count3;
    end
  end

  // read data

  always_comb begin
    case (access_address)
      SCAN_MODE: access_rdata = {28'd0, scan_mode};
      MCU_COUNT: access_rdata = {12'd0, cfg_mcu_count};
      RESTART_INTERVAL: access_rdata = {16'd0, cfg_restart};
      COMPONENT0: access_rdata = {26'd0, component0[4:3], 1'b0, component0[2:0]};
      COMPONENT1: access_rdata = {26'd0, component1[4:3], 1'b0, component1[2:0]};
      COMPONENT2: access_rdata = {26'd0, component2[4:3], 1'b0, component2[2:0]};
      ARITH_COND: access_rdata = arith_cond;
      ERROR_FLAGS: access_rdata = {26'd0, error_flags};
      BLOCKS_OUT: access_rdata = {8'd0, blocks_out};
      SCAN_CYCLES: access_rdata = scan_cycles;
      LANE_BUSY0: access_rdata = lane_busy0;
      LANE_BUSY1: access_rdata = lane_busy1;
      LANE_BUSY2: access_rdata = lane_busy2;
      LANE_BUSY3: access_rdata = lane_busy3;
      default: access_rdata = 32'd0;
    endcase
  end

endmodule
