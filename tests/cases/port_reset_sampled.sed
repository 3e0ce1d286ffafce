# First flop of the port reset synchronizer samples the pin at a core edge instead of being cleared by it
s/wire catch_clear_n = (core_reset_n & port_reset_n) | scan_mode;/wire catch_clear_n = core_reset_n | scan_mode;/
s/stage1 <= 1'b1;/stage1 <= port_reset_n;/
