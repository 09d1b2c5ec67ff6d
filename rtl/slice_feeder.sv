// -----------------------------------------------------------------------------
// slice_feeder.sv
// Transport and boundary registers of one slice
// -----------------------------------------------------------------------------

module slice_feeder
  import rob_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Packets from steer
  input  logic                send_valid,
  input  logic [PKT_BITS-1:0] send_data,
  output logic                send_credit,

  // Release beats to the merge
  output logic                beat_valid,
  output logic [RLS_BITS-1:0] beat_data,
  input  logic                beat_credit,

  // Register access from the bridge
  input  logic                access_valid,
  input  logic                access_write,
  input  logic [5:0]          access_addr,
  input  logic [31:0]         access_wdata,
  output logic                access_rvalid,
  output logic [31:0]         access_rdata,

  input  logic                tick,

  // Slice ports
  output logic                pkt_valid,
  output logic [PKT_BITS-1:0] pkt_data,
  input  logic                pkt_credit,
  input  logic                rls_valid,
  input  logic [RLS_BITS-1:0] rls_data,
  output logic                rls_credit,
  output logic                reg_valid,
  output logic                reg_write,
  output logic [5:0]          reg_addr,
  output logic [31:0]         reg_wdata,
  input  logic                reg_rvalid,
  input  logic [31:0]         reg_rdata,
  output logic                wheel_tick
);

  logic                send_valid_q;
  logic [PKT_BITS-1:0] send_data_q;
  logic                rls_valid_q;
  logic [RLS_BITS-1:0] rls_data_q;

  // ---------------------------------------------------------------------------
  // Control bits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid_q  <= 1'b0;
      pkt_valid     <= 1'b0;
      send_credit   <= 1'b0;
      rls_valid_q   <= 1'b0;
      beat_valid    <= 1'b0;
      rls_credit    <= 1'b0;
      reg_valid     <= 1'b0;
      access_rvalid <= 1'b0;
      wheel_tick    <= 1'b0;
    end else begin
      send_valid_q  <= send_valid;
      pkt_valid     <= send_valid_q;
      send_credit   <= pkt_credit;
      rls_valid_q   <= rls_valid;
      beat_valid    <= rls_valid_q;
      rls_credit    <= beat_credit;
      reg_valid     <= access_valid;
      access_rvalid <= reg_rvalid;
      wheel_tick    <= tick;
    end
  end

  // ---------------------------------------------------------------------------
  // Data
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    send_data_q  <= send_data;
    pkt_data     <= send_data_q;
    rls_data_q   <= rls_data;
    beat_data    <= rls_data_q;
    reg_write    <= access_write;
    reg_addr     <= access_addr;
    reg_wdata    <= access_wdata;
    access_rdata <= reg_rdata;
  end

endmodule
