// Clock mux wrapper

module ste_clock_mux (
  input  functional_clock,
  input  scan_clock,
  input  scan_mode,
  output clock
);

  // Select the scan clock in shift
  sg13g2_mux2_2 u_cell (
    .A0 (functional_clock),
    .A1 (scan_clock),
    .S  (scan_mode),
    .X  (clock)
  );

endmodule
