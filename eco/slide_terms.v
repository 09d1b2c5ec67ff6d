// -----------------------------------------------------------------------------
// slide_terms.v
// Slide ECO logic mapped into the routed slice
// -----------------------------------------------------------------------------

// Inputs are nets of the routed slice: register outputs (QN, hence the _n
// names), register D nets, and a few nets of the window update's own logic.
// Outputs are the terms that the final gates of slide_gates.py merge into
// the existing D nets.

module slide_decision (
  input  [3:0]  base_low,
  input  [11:0] base_high,
  input  [15:0] bitmap,
  input  [15:0] seq_n,
  input  [15:0] below_net,
  input         base_wrapped,
  input         any_low,
  output        near,
  output        near_n,
  output        back_pre,
  output        held_pre,
  output        held_pre_n,
  output        low_pre,
  output        arm_pre
);

  // Residues whose below_arrival net is kept in the routed slice
  parameter [15:0] BELOW_KEPT = 16'h0000;

  wire [15:0] seq = ~seq_n;
  wire [3:0]  arrival = seq[3:0];
  wire [5:0]  base_six = {base_high[1:0], base_low};

  // Distance 1 to 64, valid only under is_flush (distance 17 or more)
  wire high_same = base_high[11:2] == seq[15:6];
  wire high_prev = base_high[11:2] == seq[15:6] - 10'd1;

  assign near   = high_same | (high_prev & (base_six >= seq[5:0]));
  assign near_n = ~near;

  // The distance modulo 64, which is the distance itself for a slide
  wire [5:0] distance_six = seq[5:0] - base_six;
  wire       in_previous  = (distance_six >= 6'd17) & (distance_six <= 6'd32);
  wire       at_step      = distance_six == 6'd17;

  // Residues from base+1 up to the arrival, exclusive
  wire [15:0] below;
  genvar residue;
  for (residue = 0; residue < 16; residue = residue + 1) begin : g_below
    if (BELOW_KEPT[residue]) begin : g_kept
      assign below[residue] = below_net[residue];
    end else begin : g_made
      assign below[residue] = base_wrapped ? (residue > base_low) | (residue < arrival)
                                           : (residue > base_low) & (residue < arrival);
    end
  end

  wire [15:0] arrival_bit = 16'd1 << arrival;
  wire        held_above  = |(bitmap & ~below);
  wire        held_before = |(bitmap & {arrival_bit[0], arrival_bit[15:1]});
  wire        step        = at_step & held_before;

  assign back_pre = near & in_previous & held_above & ~step;
  assign held_pre = near & ~step;
  assign held_pre_n = ~held_pre;
  assign low_pre  = back_pre & any_low;
  assign arm_pre  = near & ~|bitmap;

endmodule

module slide_counter (
  input        rst_n_n,
  input        count_slide_n,
  input  [7:0] slides_n,
  input        access_n,
  input        write_n,
  input  [5:0] addr_n,
  input  [7:0] rdata_old,
  output [7:0] slides_next,
  output [7:0] rdata_new
);

  wire       rst_n  = ~rst_n_n;
  wire [7:0] slides = ~slides_n;

  assign slides_next = !rst_n ? 8'd0 : (~count_slide_n & ~&slides) ? slides + 8'd1 : slides;

  wire read_slides = rst_n & ~access_n & write_n & (~addr_n == 6'd9);

  assign rdata_new = rdata_old | ({8{read_slides}} & slides);

endmodule
