set outside [at_mean_arrival clk]
set period [get_property [get_clocks clk] period]
set inputs [get_ports -filter "direction == input" {cr0_* cr1_*}]
set outputs [get_ports -filter "direction == output" {cr0_* cr1_*}]

set_input_delay {*}$outside -max [expr {0.55 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.45 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
