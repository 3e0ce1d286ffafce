# Scan shift mode constraints

source /opt/signoff/sdc.tcl

# Scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Uncertainty
set_clock_uncertainty -setup 0.24 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode pins
# Hold scan_mode and scan_en at 1, so that the clock muxes pass scan_clk to all three trees, every asynchronous
# clear is held inactive and every scan flop loads its scan input.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Scan chains
set tester_clock [at_mean_arrival scan_clk]
set_input_delay {*}$tester_clock -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$tester_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$tester_clock -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tester_clock -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# The functional pins still reach the D pins of scan flops, whose checks stay live with scan_en at 1, so they are
# timed against scan_clk with the tester's budget.
set functional_inputs [get_ports {dn_data[*] dn_valid dn_last up_data[*] up_valid up_last host_in_data[*] host_in_valid host_out_ready core_rst_n dn_rst_n up_rst_n}]
set_input_delay {*}$tester_clock -max 10.0 $functional_inputs
set_input_delay {*}$tester_clock -min 0.0 $functional_inputs
set functional_outputs [get_ports {host_in_ready host_out_data[*] host_out_valid}]
set_output_delay {*}$tester_clock -max 10.0 $functional_outputs
set_output_delay {*}$tester_clock -min 0.0 $functional_outputs
