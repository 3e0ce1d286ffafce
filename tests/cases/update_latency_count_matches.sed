# Latency-half selects loaded from the count half's bin matches
/select_latency_[a-z0-9]* <=/s/c9_latency_\(near\|middle\|far\)_match/c9_\1_match/g
