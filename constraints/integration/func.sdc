# Chip-level functional constraints of the block

# Chip clocks at the block's pins
create_clock -name core_clk -period 8.0 [get_ports core_clk]
create_clock -name dn_fclk -period 7.997 [get_ports dn_fclk]
create_clock -name up_fclk -period 7.997 [get_ports up_fclk]
set_propagated_clock [get_clocks {core_clk dn_fclk up_fclk}]

# Uncertainty
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test pins
set_case_analysis 0 [get_ports {scan_mode scan_en scan_in[*]}]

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

# Host interface registers
# The host abuts the block and sits on the chip's core_clk tree, which is balanced to the block's insertion
# delay as the model gives it (its latest internal latency). The host's registers are therefore a virtual
# clock that lags the pin by that much, with the chip's 5% variation on the tree.
set host_insertion [lindex [block_insertion core_clk] 1]
create_clock -name host_clk -period 8.0
set_clock_latency -source -early [expr {0.95 * $host_insertion}] [get_clocks host_clk]
set_clock_latency -source -late [expr {1.05 * $host_insertion}] [get_clocks host_clk]
set_clock_uncertainty -setup 0.24 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks host_clk]
set neighbour_clocks [dict create host_clk [list core_clk $host_insertion]]

# Host link
set_input_delay -clock host_clk -max 3.6 [get_ports {host_in_data[*] host_in_valid host_out_ready}]
set_input_delay -clock host_clk -min 0.0 [get_ports {host_in_data[*] host_in_valid host_out_ready}]
set_output_delay -clock host_clk -max 3.6 [get_ports {host_out_data[*] host_out_valid host_in_ready}]
set_output_delay -clock host_clk -min 0.0 [get_ports {host_out_data[*] host_out_valid host_in_ready}]

# Downstream capture port
# The front end launches on the rising edge of dn_fclk, and data changes 1.4 to 3.6 ns after that edge at the
# block's pins, so the delays count from the clock at the pin.
set_input_delay -clock dn_fclk -max 3.6 [get_ports {dn_data[*] dn_valid dn_last}]
set_input_delay -clock dn_fclk -min 1.4 [get_ports {dn_data[*] dn_valid dn_last}]

# Upstream capture port
set_input_delay -clock up_fclk -max 3.6 [get_ports {up_data[*] up_valid up_last}]
set_input_delay -clock up_fclk -min 1.4 [get_ports {up_data[*] up_valid up_last}]

# Resets
# Every reset is asynchronous, so each edge only has a bound from the pin. The assertion must reach every
# clear within the shortest reset, 48 ns, and the release within the reset's recovery time, 64 ns for a port
# reset and 540 core cycles for the core reset. The model has checks for the release only. Its clear arcs
# from each reset to the outputs that it clears are timed only where clear and preset arcs are traced.
set reset_release_bounds [dict create core_rst_n 4320.0 dn_rst_n 64.0 up_rst_n 64.0]
set_max_delay -ignore_clock_latency 48.0 -fall_from [get_ports {core_rst_n dn_rst_n up_rst_n}]
dict for {reset bound} $reset_release_bounds {
    set_max_delay -ignore_clock_latency $bound -rise_from [get_ports $reset]
}
set_false_path -hold -from [get_ports {core_rst_n dn_rst_n up_rst_n}]

# Scan outputs
# In functional operation the scan outputs carry no meaning and have no budget.
set unbudgeted_ports [get_ports {scan_out[*]}]
set_false_path -to $unbudgeted_ports
