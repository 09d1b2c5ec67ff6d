// -----------------------------------------------------------------------------
// ingress_queue.sv
// Fall-through packet queue and ingress credits
// -----------------------------------------------------------------------------

module ingress_queue
  import rob_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                clk,
  input  logic                rst_n,

  // Input register
  input  logic                in_valid,
  input  logic [PKT_BITS-1:0] in_data,

  // Head
  output logic                head_valid,
  output logic [PKT_BITS-1:0] head_data,
  input  logic                pop,

  // Credits
  input  logic                wheel_cleared,
  output logic                credit,
  output logic                credits_returned
);

  localparam int PTR_BITS   = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [PKT_BITS-1:0]   entry [DEPTH];
  logic [PTR_BITS-1:0]   read_ptr;
  logic [PTR_BITS-1:0]   write_ptr;
  logic [COUNT_BITS-1:0] count;
  logic                  empty;
  logic                  push;
  logic                  pop_entry;

  assign empty      = count == '0;
  assign head_valid = ~empty | in_valid;
  assign head_data  = empty ? in_data : entry[read_ptr];

  // An empty queue hands the input register straight to the head
  assign push      = in_valid & ~(empty & pop);
  assign pop_entry = pop & ~empty;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [PKT_BITS-1:0] entry_data;

    always_ff @(posedge clk) begin
      if (push & (write_ptr == PTR_BITS'(index))) begin
        entry_data <= in_data;
      end
    end

    assign entry[index] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop_entry) begin
        read_ptr <= (read_ptr == PTR_BITS'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop_entry);
    end
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  // The initial credits queue up with those of early pops, one pulse a cycle
  logic [COUNT_BITS-1:0] owed;
  logic [COUNT_BITS-1:0] owed_total;
  logic                  loaded;

  assign owed_total = owed + COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed             <= '0;
      loaded           <= 1'b0;
      credit           <= 1'b0;
      credits_returned <= 1'b0;
    end else if (wheel_cleared && !loaded) begin
      owed             <= COUNT_BITS'(DEPTH);
      loaded           <= 1'b1;
    end else begin
      owed             <= owed_total - COUNT_BITS'(owed_total != '0);
      credit           <= owed_total != '0;
      credits_returned <= loaded & (owed == '0);
    end
  end

endmodule
