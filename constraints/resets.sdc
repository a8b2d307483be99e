# Both resets are asynchronous at the pins and enter rcu_reset_sync in each domain, so their delay to the first stage is bounded like a crossing.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# An asynchronous reset pin has no hold relation to the synchroniser's clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
