// Design revision set in metal

module ste_revision #(
  parameter [7:0] VALUE = 8'h00
) (
  output [7:0] revision
);

  // Give each bit a tie-high and a tie-low side by side
  // Only the via on the used cell's pin and its Metal2 wire pick the value, so a
  // metal fix can move a bit without touching the base layers.
  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_bit
      wire high;
      wire low;

      (* keep, dont_touch = "true" *)
      sg13g2_tiehi u_high (
        .L_HI (high)
      );

      (* keep, dont_touch = "true" *)
      sg13g2_tielo u_low (
        .L_LO (low)
      );

      assign revision[index] = VALUE[index] ? high : low;
    end
  endgenerate

endmodule
