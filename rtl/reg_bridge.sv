// -----------------------------------------------------------------------------
// reg_bridge.sv
// Core side of register accesses
// -----------------------------------------------------------------------------

module reg_bridge
  import rob_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Request from axil_clk registers, stable while request is high
  input  logic                    request,
  input  logic                    request_write,
  input  logic [9:0]              request_addr,
  input  logic [31:0]             request_wdata,
  output logic                    acknowledge,
  output logic [31:0]             acknowledge_rdata,

  // Top registers
  output logic                    top_write,
  output logic [9:0]              access_addr,
  output logic [31:0]             access_wdata,
  input  logic [31:0]             top_rdata,

  // Slices
  output logic [SLICES-1:0]       slice_valid,
  output logic                    slice_write,
  input  logic [SLICES-1:0]       slice_rvalid,
  input  logic [SLICES-1:0][31:0] slice_rdata
);

  // Level handshake: the core acknowledges and holds its read data until the
  // request drops, then drops the acknowledge. Both sides only ever look at
  // registers of the other clock, and every level stays for at least two core
  // cycles, so each axil_clk edge sees a settled value.
  typedef enum logic [1:0] {
    IDLE,
    TOP_READ,
    SLICE_READ,
    DONE
  } state_t;

  state_t      state;
  logic        slice_region;
  logic [2:0]  slice_index;
  logic [31:0] slice_read;

  assign slice_region = request_addr[9];
  assign slice_index  = request_addr[8:6];

  always_comb begin
    slice_read = '0;
    for (int s = 0; s < SLICES; s++) begin
      slice_read |= slice_rdata[s];
    end
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
      top_write   <= 1'b0;
      slice_valid <= '0;
    end else begin
      top_write   <= 1'b0;
      slice_valid <= '0;

      case (state)
        IDLE: begin
          if (request && !acknowledge) begin
            if (slice_region) begin
              slice_valid[slice_index] <= 1'b1;
            end else begin
              top_write <= request_write;
            end

            if (request_write) begin
              state       <= DONE;
              acknowledge <= 1'b1;
            end else begin
              state <= slice_region ? SLICE_READ : TOP_READ;
            end
          end
        end

        TOP_READ: begin
          state       <= DONE;
          acknowledge <= 1'b1;
        end

        SLICE_READ: begin
          if (slice_rvalid != '0) begin
            state       <= DONE;
            acknowledge <= 1'b1;
          end
        end

        DONE: begin
          if (!request) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Access fields and read data
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      access_addr  <= request_addr;
      access_wdata <= request_wdata;
      slice_write  <= request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_rdata <= '0;
    end else if (state == TOP_READ) begin
      acknowledge_rdata <= top_rdata;
    end else if (state == SLICE_READ) begin
      acknowledge_rdata <= slice_read;
    end
  end

endmodule
