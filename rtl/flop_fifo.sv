// -----------------------------------------------------------------------------
// flop_fifo.sv
// Fall-through flip-flop FIFO with one-hot pointers
// -----------------------------------------------------------------------------

module flop_fifo #(
  parameter  int WIDTH     = 8,
  parameter  int DEPTH     = 4,
  localparam int FILL_BITS = (DEPTH < 2)  ? 1 :
                             (DEPTH < 4)  ? 2 :
                             (DEPTH < 8)  ? 3 :
                             (DEPTH < 16) ? 4 : 5
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [WIDTH-1:0]     in_data,

  input  logic                 pop,
  output logic                 head_valid,
  output logic [WIDTH-1:0]     head_data,
  output logic [FILL_BITS-1:0] fill
);

  // Both pointers are one-hot, so the read side is one AND-OR level and each
  // entry enable is a single AND.
  logic [DEPTH-1:0]     write_select;
  logic [DEPTH-1:0]     read_select;
  logic [FILL_BITS-1:0] count;
  logic [WIDTH-1:0]     entries [DEPTH];

  logic                 empty;
  logic                 push;
  logic                 pop_entry;

  // ---------------------------------------------------------------------------
  // Head, falls through when empty
  // ---------------------------------------------------------------------------

  assign empty      = (count == '0);
  assign head_valid = in_valid || !empty;
  assign fill       = count;

  always_comb begin
    head_data = empty ? in_data : '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_select[i] && !empty) begin
        head_data |= entries[i];
      end
    end
  end

  assign push      = in_valid && !(empty && pop);
  assign pop_entry = pop && !empty;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // The entry at the write pointer takes every valid input, pushed or not, so
  // the entry enables do not depend on pop. An input that falls through leaves
  // the pointer where it is and its copy is overwritten later.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] entry_data;

    always_ff @(posedge clk) begin
      if (in_valid && write_select[i]) begin
        entry_data <= in_data;
      end
    end

    assign entries[i] = entry_data;
  end

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end

      if (pop_entry) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end

      count <= count + FILL_BITS'(push) - FILL_BITS'(pop_entry);
    end
  end

endmodule
