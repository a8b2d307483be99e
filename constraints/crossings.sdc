# Configuration from the ring reaches the core through rcu_sync, so only the delay up to its first stage is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Status returns to the ring by a handshake with held data, so only the delay up to the ring's synchroniser is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# The clocks are asynchronous, so no hold relation exists from the ring to the core.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists from the core to the ring.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
