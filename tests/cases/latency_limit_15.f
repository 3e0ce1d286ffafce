+limit_cycles=15
