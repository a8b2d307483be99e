set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set core_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# chains 0 to 7 shift on clk, chain 8 on ring_clk
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# scan_en against the tester's cycle where the mode has one (shift), with the mean arrival of clk as its latency,
# else against clk
if {[sta::find_clock scan_cycle] ne "NULL"} {
    set_clock_latency [mean_clock_arrival clk] [get_clocks scan_cycle]
    set enable_outside {-clock scan_cycle}
    set enable_period [get_property [get_clocks scan_cycle] period]
} else {
    set enable_outside $core_outside
    set enable_period $core_period
}
set_input_delay {*}$enable_outside -max [expr {0.40 * $enable_period}] [get_ports scan_en]
set_input_delay {*}$enable_outside -min 0 [get_ports scan_en]
