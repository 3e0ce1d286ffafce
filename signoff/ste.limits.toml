# Fakfak-STE sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size 110,000 cells; ceiling at twice that
cells = 220000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# core clock, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# forwarded clocks, 125 MHz plus 300 ppm
[[timing.clock]]
name = ["dn_fclk", "up_fclk"]
modes = ["func"]
period_ns = 7.997
uncertainty_ns = [0.05, 0.24]

# scan shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.24]

# every other clock, in every mode
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.24]

# capture ports, data window after the forwarded clock's edge at the pin
[[timing.port]]
name = ["dn_data", "dn_valid", "dn_last", "up_data", "up_valid", "up_last"]
modes = ["func"]
input_ns = [1.4, 3.6]
against = "pin"

# host link, abutting neighbor on core_clk
[[timing.port]]
name = ["host_in_data", "host_in_valid", "host_in_ready", "host_out_data", "host_out_valid", "host_out_ready"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

# test controller in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drive and load of every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# sustained rate from the workload run, both ports at full rate
[[goal]]
figure = "bench_records_per_cycle"
min = 1.0

# outline at RTL freeze, 4612.32 x 1028.16 um, from 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 4742300

# power and the static drop at full rate: the workload run's traffic, both ports at full rate
[power]
workload = "+test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
