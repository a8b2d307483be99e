set outside [at_mean_arrival clk]
set period [get_property [get_clocks clk] period]
set inputs [get_ports -filter "direction == input" {ig0_* ig1_*}]
set outputs [get_ports -filter "direction == output" {ig0_* ig1_*}]

set_input_delay {*}$outside -max [expr {0.40 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
