module jdec_lane_cfg #(
  parameter int HUFF_TABLES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // configuration write bus
  input  logic                  cfg_we,
  input  logic [9:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,

  // scan configuration
  output logic                  cfg_arith,
  output logic                  cfg_precision12,
  output logic [1:0]            cfg_last_component,
  output logic [2:0][2:0]       cfg_comp_blocks,
  output logic [2:0]            cfg_comp_dc_table,
  output logic [2:0]            cfg_comp_ac_table,
  output logic [1:0][3:0]       cfg_cond_l,
  output logic [1:0][3:0]       cfg_cond_u,
  output logic [1:0][7:0]       cfg_cond_kx,

  // table ram requests
  input  logic                  huff_tab_en,
  input  logic                  huff_tab_we,
  input  logic [8:0]            huff_tab_addr,
  input  logic [31:0]           huff_tab_wdata,
  input  logic [31:0]           huff_tab_wmask,
  input  logic                  qm_tab_en,
  input  logic                  qm_tab_we,
  input  logic [8:0]            qm_tab_addr,
  input  logic [31:0]           qm_tab_wdata,
  input  logic [31:0]           qm_tab_wmask,

  // table ram
  output logic                  tab_en,
  output logic                  tab_we,
  output logic [8:0]            tab_addr,
  output logic [31:0]           tab_wdata,
  output logic [31:0]           tab_wmask
);

  localparam logic [9:0] SCAN_MODE = 10'h005;
  localparam logic [9:0] COMPONENT0 = 10'h008;
  localparam logic [9:0] COMPONENT1 = 10'h009;
  localparam logic [9:0] COMPONENT2 = 10'h00A;
  localparam logic [9:0] ARITH_COND = 10'h00C;

  // scan registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_arith <= 1'b0;
      cfg_precision12 <= 1'b0;
      cfg_last_component <= 2'd0;
      cfg_comp_blocks <= {3{3'd1}};
      cfg_comp_dc_table <= 3'd0;
      cfg_comp_ac_table <= 3'd0;
      cfg_cond_l <= {4'd0, 4'd0};
      cfg_cond_u <= {4'd1, 4'd1};
      cfg_cond_kx <= {8'd5, 8'd5};
    end else if (cfg_we) begin
      case (cfg_addr)
        SCAN_MODE: begin
          cfg_arith <= cfg_wdata[0];
          cfg_precision12 <= cfg_wdata[1];
          cfg_last_component <= cfg_wdata[3:2];
        end
        COMPONENT0, COMPONENT1, COMPONENT2: begin
          cfg_comp_blocks[cfg_addr[1:0]] <= cfg_wdata[2:0];
          cfg_comp_dc_table[cfg_addr[1:0]] <= cfg_wdata[4];
          cfg_comp_ac_table[cfg_addr[1:0]] <= cfg_wdata[5];
        end
        ARITH_COND: begin
          cfg_cond_l[0] <= cfg_wdata[3:0];
          cfg_cond_u[0] <= cfg_wdata[7:4];
          cfg_cond_l[1] <= cfg_wdata[11:8];
          cfg_cond_u[1] <= cfg_wdata[15:12];
          cfg_cond_kx[0] <= cfg_wdata[23:16];
          cfg_cond_kx[1] <= cfg_wdata[31:24];
        end
        default: begin
        end
      endcase
    end
  end

  // huffman symbols, four to a write
  logic       symbol_write;
  logic [3:0][15:0] entry;

  // With two tables only tables 0 and 2 are resident, so writes to 1 and 3 are dropped.
  assign symbol_write = cfg_we && cfg_addr[9:8] == 2'b10 && (HUFF_TABLES > 2 || !cfg_addr[6]);

  for (genvar b = 0; b < 4; b++) begin : g_predecode
    jdec_huff_predecode u_predecode (
      .symbol (cfg_wdata[8 * b +: 8]),
      .entry  (entry[b])
    );
  end

  // two table ram words per write, in consecutive cycles
  logic        first_pending;
  logic        second_pending;
  logic [7:0]  symbol_address;
  logic [31:0] first_word;
  logic [31:0] second_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
      second_pending <= 1'b0;
      symbol_address <= '0;
      first_word <= '0;
      second_word <= '0;
    end else begin
      first_pending <= symbol_write;
      second_pending <= first_pending;
      if (symbol_write) begin
        symbol_address <= cfg_addr[7:0];
        first_word <= {entry[1], entry[0]};
        second_word <= {entry[3], entry[2]};
      end
    end
  end

  // table ram arbitration: configuration, then the decoder of the scan's mode
  logic cfg_request;

  assign cfg_request = first_pending || second_pending;

  always_comb begin
    if (cfg_request) begin
      tab_en = 1'b1;
      tab_we = 1'b1;
      tab_addr = {symbol_address, second_pending};
      tab_wdata = second_pending ? second_word : first_word;
      tab_wmask = '1;
    end else if (cfg_arith) begin
      tab_en = qm_tab_en;
      tab_we = qm_tab_we;
      tab_addr = qm_tab_addr;
      tab_wdata = qm_tab_wdata;
      tab_wmask = qm_tab_wmask;
    end else begin
      tab_en = huff_tab_en;
      tab_we = huff_tab_we;
      tab_addr = huff_tab_addr;
      tab_wdata = huff_tab_wdata;
      tab_wmask = huff_tab_wmask;
    end
  end

  // the bridge spaces configuration writes further apart than the two table ram writes
  symbol_writes_spaced: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !symbol_write || !first_pending);

endmodule
