// Clock gate wrapper

module ste_clock_gate (
  input  clock,
  input  enable,
  input  scan_enable,
  output gated_clock
);

  // Gate with the kit's latch cell
  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .SCE  (scan_enable),
    .CLK  (clock),
    .GCLK (gated_clock)
  );

endmodule
