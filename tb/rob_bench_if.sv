// -----------------------------------------------------------------------------
// rob_bench_if.sv
// Signals between the testbench and the engine
// -----------------------------------------------------------------------------

interface rob_bench_if;

  // clocks and the number of the latest rising edge of each
  logic         core_clk;
  logic         axil_clk;
  longint       cycle;
  longint       axil_cycle;

  logic         core_rst_n;
  logic         axil_rst_n;

  logic         in_tvalid;
  logic         in_tready;
  logic [511:0] in_tdata;
  logic [49:0]  in_tuser;

  logic         rel_valid;
  logic         rel_ready;
  logic [127:0] rel_data;

  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

endinterface
