# Both halves read for every slot valid in them, with no read skipped
s/assign read_enable = c8_valid & .*;/assign read_enable = c8_valid;/
s/assign latency_read_enable = c8_latency_access & .*;/assign latency_read_enable = c8_latency_access;/
