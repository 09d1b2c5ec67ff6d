// -----------------------------------------------------------------------------
// axil_slave.sv
// AXI4-Lite slave, one access at a time
// -----------------------------------------------------------------------------

module axil_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        write_ready;
  logic        read_ready;
  logic        write_accept;
  logic        read_accept;
  logic        write_pending;
  logic        error;
  logic [31:0] rdata;

  // ---------------------------------------------------------------------------
  // Handshakes
  // ---------------------------------------------------------------------------

  // The ready registers rise for one cycle after both valids are seen, because
  // the 1,200 ps port budgets leave no room for a valid-to-ready path.
  assign write_pending = axil_awvalid && axil_wvalid;
  assign write_accept  = write_ready && core_rst_n && write_pending;
  assign read_accept   = read_ready && core_rst_n && axil_arvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      write_ready <= (state == IDLE) && !write_ready && !read_ready && !acknowledge &&
                     write_pending;
      read_ready  <= (state == IDLE) && !write_ready && !read_ready && !acknowledge &&
                     !write_pending && axil_arvalid;
    end
  end

  // ---------------------------------------------------------------------------
  // Access state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      request       <= 1'b0;
      request_write <= 1'b0;
      error         <= 1'b0;
      rdata         <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (write_accept || read_accept) begin
            state         <= WAIT;
            request       <= 1'b1;
            request_write <= write_accept;
          end
        end

        // A core reset cuts the access. The request drops so that the core side
        // starts from idle when its reset ends.
        WAIT: begin
          if (!core_rst_n) begin
            state   <= RESPOND;
            request <= 1'b0;
            error   <= 1'b1;
            rdata   <= '0;
          end else if (acknowledge) begin
            state   <= RESPOND;
            request <= 1'b0;
            error   <= 1'b0;
            rdata   <= request_write ? '0 : acknowledge_rdata;
          end
        end

        RESPOND: begin
          if (request_write ? axil_bready : axil_rready) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (write_accept) begin
      request_addr  <= axil_awaddr[11:2];
      request_wdata <= axil_wdata;
    end else if (read_accept) begin
      request_addr  <= axil_araddr[11:2];
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  // Gated with the captured resets so that every output is low from the first
  // cycle in which a reset is seen.
  assign axil_awready = write_ready && core_rst_n && rst_n;
  assign axil_wready  = write_ready && core_rst_n && rst_n;
  assign axil_arready = read_ready && core_rst_n && rst_n;
  assign axil_bvalid  = (state == RESPOND) && request_write && rst_n;
  assign axil_rvalid  = (state == RESPOND) && !request_write && rst_n;
  assign axil_bresp   = (error && rst_n) ? RESP_SLVERR : RESP_OKAY;
  assign axil_rresp   = (error && rst_n) ? RESP_SLVERR : RESP_OKAY;
  assign axil_rdata   = rst_n ? rdata : '0;

endmodule
