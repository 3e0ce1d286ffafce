+float_host_out_ready
