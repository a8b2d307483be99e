set outside [at_mean_arrival ring_clk]
set period [get_property [get_clocks ring_clk] period]
set inputs [get_ports {ring_in_valid ring_in_data[*]}]
set outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay {*}$outside -max [expr {0.40 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.40 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
