# Shift constraints with scan_mode low

# Scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Mode pins
# With scan_mode at 0 the clock muxes pass the functional clocks, which are not defined here, so scan_clk
# reaches no register and no path is timed.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
