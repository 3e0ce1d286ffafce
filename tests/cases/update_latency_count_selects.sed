# Latency half forwarded by the count half's selects
s/{64{select_latency_result}}/{64{select_result}}/
s/{64{select_latency_cleared}}/{64{select_cleared}}/
s/{64{select_latency_history1}}/{64{select_history1}}/
s/{64{select_latency_history2}}/{64{select_history2}}/
s/{64{select_latency_memory}}/{64{select_memory}}/
