# Functional mode constraints

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 8.0 [get_ports core_clk]

# Forwarded clocks
# Both are timed at their shortest period, 300 ppm fast. The link's down-spread only makes them slower.
create_clock -name dn_fclk -period 7.997 [get_ports dn_fclk]
create_clock -name up_fclk -period 7.997 [get_ports up_fclk]

# Uncertainty
set_clock_uncertainty -setup 0.24 [get_clocks {core_clk dn_fclk up_fclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk dn_fclk up_fclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode pins
# Hold scan_mode at 0 in every view of this mode, so that the clock muxes pass the functional clocks and every
# asynchronous clear acts.
set_case_analysis 0 [get_ports scan_mode]

# Sign-off holds scan_en and scan_in at 0, as functional operation requires. The flow leaves them free, so that scan_en
# gets a buffer tree and the chain inputs get hold repair on the trees that they share with scan_clk.
set signoff_view [info exists ::env(SIGNOFF_MODE)]
if {$signoff_view} {
    set_case_analysis 0 [get_ports {scan_en scan_in[*]}]
}

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Host link
set host_clock [at_mean_arrival core_clk]
set_input_delay {*}$host_clock -max 3.6 [get_ports {host_in_data[*] host_in_valid host_out_ready}]
set_input_delay {*}$host_clock -min 0.0 [get_ports {host_in_data[*] host_in_valid host_out_ready}]
set_output_delay {*}$host_clock -max 3.6 [get_ports {host_out_data[*] host_out_valid host_in_ready}]
set_output_delay {*}$host_clock -min 0.0 [get_ports {host_out_data[*] host_out_valid host_in_ready}]

# Downstream capture port
# The neighbor launches on the rising edge of dn_fclk, and at the pins the data changes 1.4 to 3.6 ns after that
# edge, so these delays count from the clock pin and not from the mean arrival.
set_input_delay -clock dn_fclk -max 3.6 [get_ports {dn_data[*] dn_valid dn_last}]
set_input_delay -clock dn_fclk -min 1.4 [get_ports {dn_data[*] dn_valid dn_last}]

# Upstream capture port
set_input_delay -clock up_fclk -max 3.6 [get_ports {up_data[*] up_valid up_last}]
set_input_delay -clock up_fclk -min 1.4 [get_ports {up_data[*] up_valid up_last}]

# Resets
# The three resets are asserted asynchronously and reach only reset synchronizers, which release them in each domain.
# Bound each pin to the synchronizers' clears at 6.0 ns, well inside the 48 ns minimum reset, and leave removal at the
# pins unchecked, since release is taken up by the second stage.
set_max_delay -ignore_clock_latency 6.0 -from [get_ports {core_rst_n dn_rst_n up_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n dn_rst_n up_rst_n}]

# Clock domain crossings
# The functional clocks are asynchronous and are never timed together. They meet only at the FIFOs' Gray pointers
# and words, the Gray-coded port counters and the reset synchronizers. Each crossing is bounded at 6.0 ns from the
# launching clock pin, with no hold check. The bound keeps the spread among the bits of a Gray word under the shortest
# period (7.997 ns), with 0.6 ns of skew at each end and the setup uncertainty, and a FIFO word is not read until
# three core edges after its pointer arrives.
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks dn_fclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks dn_fclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks core_clk] -to [get_clocks dn_fclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dn_fclk]
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks up_fclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks up_fclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 6.0 -from [get_clocks core_clk] -to [get_clocks up_fclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks up_fclk]

# Scan ports
# The scan outputs carry no meaning in this mode and have no budget. Once the chains are stitched, a bound of one
# core period from each chain's last register keeps its wiring as short as shift needs it. Before the scan swap
# they are tied low and need none.
if {[llength [get_pins -quiet */SCD]]} {
    set_max_delay -ignore_clock_latency 8.0 -to [get_ports {scan_out[*]}]
}

# Hold each scan output 1.0 ns behind its chain's last clock pin, so that the repair gives these short paths the
# delay that the tester's registers need. The tester's clock is balanced to the block's latest insertion with 5%
# variation, which lies up to 0.7 ns after the last register's early clock at the slow corner.
if {[llength [get_pins -quiet */SCD]]} {
    set_min_delay -ignore_clock_latency 1.0 -to [get_ports {scan_out[*]}]
}

# In the flow the chain inputs are timed against the clock of their own chain (0 to 13 on core_clk, 14 on dn_fclk
# and 15 on up_fclk) with the shift budget's 0 ns hold. scan_en is timed against core_clk, so that its tree settles
# within a core cycle, and within the crossing bound at the scan flops and clock gates of the forwarded clocks.
if {!$signoff_view} {
    set core_chains [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13} { format {scan_in[%d]} $chain }]]
    set_input_delay {*}$host_clock 0.0 $core_chains
    set_input_delay {*}[at_mean_arrival dn_fclk] 0.0 [get_ports {scan_in[14]}]
    set_input_delay {*}[at_mean_arrival up_fclk] 0.0 [get_ports {scan_in[15]}]
    set_input_delay {*}$host_clock 0.0 [get_ports scan_en]

    # The host's registers sit on a chip tree balanced to the block's latest insertion, not its mean arrival,
    # which took up to 0.2 ns of hold from the host outputs at the chip. The flow holds each of them 0.8 ns
    # behind its register's clock pin, and sign-off judges them by the budgets above.
    set_min_delay -ignore_clock_latency 0.8 -to [get_ports {host_out_data[*] host_out_valid host_in_ready}]
}
