# Chip-level scan shift constraints of the block

# Scan clock at the block's pin
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]

# Uncertainty
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
# scan_mode stays at 1 through shift and capture, while scan_en switches between them and is timed below.
set_case_analysis 1 [get_ports scan_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Insertion delay of a block clock
# Gives the early and late internal latency of the rising edge that the model reports behind the clock pin.
proc block_insertion {clock} {
    with_output_to_variable text [list report_clock_latency -include_internal_latency -clocks [get_clocks $clock] \
        -digits 4]
    if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+internal clock latency} $text -> early late]} {
        error "no internal latency of $clock in the block's model"
    }
    return [list $early $late]
}

# Tester registers
# The tester's registers are clocked as the chip's scan_clk tree delivers the clock, balanced to the block's
# insertion delay as the model gives it, with the chip's 5% variation on the tree.
set tester_insertion [lindex [block_insertion scan_clk] 1]
create_clock -name tester_clk -period 40.0
set_clock_latency -source -early [expr {0.95 * $tester_insertion}] [get_clocks tester_clk]
set_clock_latency -source -late [expr {1.05 * $tester_insertion}] [get_clocks tester_clk]
set_clock_uncertainty -setup 0.24 [get_clocks tester_clk]
set_clock_uncertainty -hold 0.05 [get_clocks tester_clk]
set neighbour_clocks [dict create tester_clk [list scan_clk $tester_insertion]]

# Scan chains and scan enable
# The tester's budget is that of the block's own shift constraints in the views, 10 ns in and out. scan_en
# gets the budget of the chain inputs.
set_input_delay -clock tester_clk -max 10.0 [get_ports {scan_in[*] scan_en}]
set_input_delay -clock tester_clk -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay -clock tester_clk -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock tester_clk -min 0.0 [get_ports {scan_out[*]}]

# Functional ports
# The functional pins still reach the D pins of scan flops, whose checks stay live while scan_en is 1, so the
# tester's budget applies to them too.
set functional_inputs [get_ports {dn_data[*] dn_valid dn_last up_data[*] up_valid up_last host_in_data[*] \
    host_in_valid host_out_ready core_rst_n dn_rst_n up_rst_n}]
set_input_delay -clock tester_clk -max 10.0 $functional_inputs
set_input_delay -clock tester_clk -min 0.0 $functional_inputs
set functional_outputs [get_ports {host_in_ready host_out_data[*] host_out_valid}]
set_output_delay -clock tester_clk -max 10.0 $functional_outputs
set_output_delay -clock tester_clk -min 0.0 $functional_outputs
