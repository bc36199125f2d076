// included in the body of a bench module, which declares STREAM_DEPTH, AXIL_IDLE_CYCLES, AXIL_SKEW and its own fail task

// the full block unless JDEC_TOP names another top
`ifndef JDEC_TOP
`define JDEC_TOP jdec
`endif

localparam real PERIOD = 8.695;
localparam real DRIVE_DELAY = 1.0;
localparam int POWER_ON_CYCLES = 16;
localparam int AXIL_DEPTH = 4096;
localparam int RESPONSE_TIMEOUT = 2000;
localparam int STALL_LIMIT = 40000;

// register map
localparam logic [11:0] REG_ID = 12'h000;
localparam logic [11:0] REG_IRQ_ENABLE = 12'h004;
localparam logic [11:0] REG_STATUS = 12'h008;
localparam logic [11:0] REG_VERSION = 12'h00C;
localparam logic [11:0] REG_CONTROL = 12'h010;
localparam logic [11:0] REG_MCU_COUNT = 12'h018;
localparam logic [11:0] REG_ERROR_FLAGS = 12'h040;
localparam logic [11:0] REG_BLOCKS_OUT = 12'h044;
localparam logic [11:0] REG_SCAN_CYCLES = 12'h048;
localparam logic [11:0] REG_ERROR_BLOCKS = 12'h04C;
localparam logic [11:0] REG_LANE_BUSY0 = 12'h050;
localparam logic [11:0] REG_FIRST_ERROR = 12'h060;
localparam logic [11:0] REG_LAST_ERROR = 12'h064;

localparam logic [31:0] CONTROL_START = 32'h1;
localparam logic [31:0] CONTROL_CLEAR_DONE = 32'h2;
localparam logic [31:0] CONTROL_CLEAR_ERROR = 32'h4;
localparam logic [31:0] CONTROL_SNAPSHOT = 32'h8;

localparam logic [1:0] OKAY = 2'd0;

// clocks and resets
logic core_clk = 1'b0;
logic ctrl_clk = 1'b0;
logic core_rst_n;
logic ctrl_rst_n;
longint core_cycle = 0;

// ports
logic [31:0] s_axis_tdata;
logic [3:0] s_axis_tkeep;
logic s_axis_tlast;
logic s_axis_tvalid;
logic s_axis_tready;
logic [63:0] m_axis_tdata;
logic [2:0] m_axis_tuser;
logic m_axis_tlast;
logic m_axis_tvalid;
logic m_axis_tready;
logic [11:0] s_axil_awaddr;
logic s_axil_awvalid;
logic s_axil_awready;
logic [31:0] s_axil_wdata;
logic [3:0] s_axil_wstrb;
logic s_axil_wvalid;
logic s_axil_wready;
logic [1:0] s_axil_bresp;
logic s_axil_bvalid;
logic s_axil_bready;
logic [11:0] s_axil_araddr;
logic s_axil_arvalid;
logic s_axil_arready;
logic [31:0] s_axil_rdata;
logic [1:0] s_axil_rresp;
logic s_axil_rvalid;
logic s_axil_rready;
logic irq;
logic [8:0] scan_out;

`JDEC_TOP dut (
  .core_clk(core_clk),
  .ctrl_clk(ctrl_clk),
  .core_rst_n(core_rst_n),
  .ctrl_rst_n(ctrl_rst_n),
  .s_axis_tdata(s_axis_tdata),
  .s_axis_tkeep(s_axis_tkeep),
  .s_axis_tlast(s_axis_tlast),
  .s_axis_tvalid(s_axis_tvalid),
  .s_axis_tready(s_axis_tready),
  .m_axis_tdata(m_axis_tdata),
  .m_axis_tuser(m_axis_tuser),
  .m_axis_tlast(m_axis_tlast),
  .m_axis_tvalid(m_axis_tvalid),
  .m_axis_tready(m_axis_tready),
  .s_axil_awaddr(s_axil_awaddr),
  .s_axil_awvalid(s_axil_awvalid),
  .s_axil_awready(s_axil_awready),
  .s_axil_wdata(s_axil_wdata),
  .s_axil_wstrb(s_axil_wstrb),
  .s_axil_wvalid(s_axil_wvalid),
  .s_axil_wready(s_axil_wready),
  .s_axil_bresp(s_axil_bresp),
  .s_axil_bvalid(s_axil_bvalid),
  .s_axil_bready(s_axil_bready),
  .s_axil_araddr(s_axil_araddr),
  .s_axil_arvalid(s_axil_arvalid),
  .s_axil_arready(s_axil_arready),
  .s_axil_rdata(s_axil_rdata),
  .s_axil_rresp(s_axil_rresp),
  .s_axil_rvalid(s_axil_rvalid),
  .s_axil_rready(s_axil_rready),
  .irq(irq),
  .scan_en(1'b0),
  .test_mode(1'b0),
  .scan_in(9'h0),
  .scan_out(scan_out)
);

// case files
logic [43:0] axil_words [AXIL_DEPTH];
logic [39:0] stream_beats [STREAM_DEPTH];
logic [31:0] meta [16];
int axil_count;
int stream_count;
logic [31:0] axil_random;

// stream
bit stream_enable = 1'b0;
int stream_sent;
int stream_taken;

function automatic logic [31:0] xorshift(input logic [31:0] value);
  logic [31:0] state;
  state = value ^ (value << 13);
  state = state ^ (state >> 17);
  return state ^ (state << 5);
endfunction

// the resets fall at time zero, so the design's asynchronous resets act before the first edge
initial begin
  core_rst_n = 1'b0;
  ctrl_rst_n = 1'b0;
  m_axis_tready = 1'b0;
  s_axis_tdata = 32'h0;
  s_axis_tkeep = 4'h0;
  s_axis_tlast = 1'b0;
  s_axis_tvalid = 1'b0;
  s_axil_awaddr = 12'h0;
  s_axil_awvalid = 1'b0;
  s_axil_wdata = 32'h0;
  s_axil_wstrb = 4'h0;
  s_axil_wvalid = 1'b0;
  s_axil_bready = 1'b0;
  s_axil_araddr = 12'h0;
  s_axil_arvalid = 1'b0;
  s_axil_rready = 1'b0;
end

// one source for both clocks, rising edges aligned
initial begin
  forever begin
    #(PERIOD / 2.0);
    core_clk = ~core_clk;
    if (core_clk) begin
      ctrl_clk = ~ctrl_clk;
    end
  end
end

task automatic release_resets();
  repeat (POWER_ON_CYCLES) @(posedge core_clk);
  #(DRIVE_DELAY);
  core_rst_n = 1'b1;
  ctrl_rst_n = 1'b1;
endtask

// next beat of stream.mem onto the port
task automatic send_stream_beat();
  s_axis_tdata = stream_beats[stream_sent][31:0];
  s_axis_tkeep = stream_beats[stream_sent][35:32];
  s_axis_tlast = stream_beats[stream_sent][36];
  s_axis_tvalid = 1'b1;
  stream_sent = stream_sent + 1;
endtask

// AXI4-Lite master, sampling at the control clock's edge and driving a drive delay after it
task automatic await_flag(const ref logic flag, input string what);
  int waited;
  waited = 0;
  forever begin
    @(posedge ctrl_clk);
    waited = waited + 1;
    if (flag) begin
      break;
    end
    if (waited > RESPONSE_TIMEOUT) begin
      fail($sformatf("%s in %0d control cycles", what, RESPONSE_TIMEOUT));
    end
  end
endtask

task automatic axil_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
  int address_delay;
  int data_delay;
  int waited;
  bit address_done;
  bit data_done;
  address_delay = 0;
  data_delay = 0;
  if (AXIL_SKEW) begin
    axil_random = xorshift(axil_random);
    address_delay = axil_random[1:0] % 3;
    data_delay = axil_random[3:2] % 3;
  end
  repeat (AXIL_IDLE_CYCLES) @(posedge ctrl_clk);
  #(DRIVE_DELAY);
  s_axil_awaddr = address;
  s_axil_wdata = data;
  s_axil_wstrb = 4'hF;
  address_done = 1'b0;
  data_done = 1'b0;
  waited = 0;
  while (!address_done || !data_done) begin
    s_axil_awvalid = !address_done && waited >= address_delay;
    s_axil_wvalid = !data_done && waited >= data_delay;
    @(posedge ctrl_clk);
    address_done = address_done || (s_axil_awvalid && s_axil_awready);
    data_done = data_done || (s_axil_wvalid && s_axil_wready);
    waited = waited + 1;
    #(DRIVE_DELAY);
    if (waited > RESPONSE_TIMEOUT) begin
      fail($sformatf("the write to 0x%03h was not accepted in %0d control cycles", address, RESPONSE_TIMEOUT));
    end
  end
  s_axil_awvalid = 1'b0;
  s_axil_wvalid = 1'b0;
  s_axil_bready = 1'b1;
  await_flag(s_axil_bvalid, $sformatf("the write to 0x%03h got no response", address));
  response = s_axil_bresp;
  #(DRIVE_DELAY);
  s_axil_bready = 1'b0;
endtask

task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
  repeat (AXIL_IDLE_CYCLES) @(posedge ctrl_clk);
  #(DRIVE_DELAY);
  s_axil_araddr = address;
  s_axil_arvalid = 1'b1;
  await_flag(s_axil_arready, $sformatf("the read of 0x%03h was not accepted", address));
  #(DRIVE_DELAY);
  s_axil_arvalid = 1'b0;
  s_axil_rready = 1'b1;
  await_flag(s_axil_rvalid, $sformatf("the read of 0x%03h got no response", address));
  data = s_axil_rdata;
  response = s_axil_rresp;
  #(DRIVE_DELAY);
  s_axil_rready = 1'b0;
endtask

task automatic write_check(input logic [11:0] address, input logic [31:0] data);
  logic [1:0] response;
  axil_write(address, data, response);
  if (response != OKAY) begin
    fail($sformatf("the write of 0x%08h to 0x%03h ended with response %0d", data, address, response));
  end
endtask

task automatic read_check(input logic [11:0] address, output logic [31:0] data);
  logic [1:0] response;
  axil_read(address, data, response);
  if (response != OKAY) begin
    fail($sformatf("the read of 0x%03h ended with response %0d", address, response));
  end
endtask

task automatic write_registers();
  for (int i = 0; i < axil_count; i++) begin
    write_check(axil_words[i][43:32], axil_words[i][31:0]);
  end
endtask

// a case folder's meta.mem, which must exist
task automatic read_meta(input string folder, input string kind);
  int file;
  file = $fopen({folder, "meta.mem"}, "r");
  if (file == 0) begin
    fail($sformatf("%s files missing: %smeta.mem", kind, folder));
  end
  $fclose(file);
  $readmemh({folder, "meta.mem"}, meta);
  axil_count = meta[0];
  stream_count = meta[1];
endtask
