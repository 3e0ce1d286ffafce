# Latency half written for every slot
s/assign latency_write_enable = walk_busy | result_latency_access;/assign latency_write_enable = walk_busy | result_valid;/
