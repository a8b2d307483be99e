source [file join [file dirname [file dirname [file normalize [info script]]]] flow open.tcl]
source [file join $repo_dir eco settings.tcl]
set_thread_count $eco_threads
if {![info exists ::env(FLOW_SDC)]} {
    error "eco: FLOW_SDC must name the ECO's constraints"
}

# functional mode at the new budgets on the extracted parasitics, read ahead of the constraints as the flow reads them
set ::clock_tree_built 1
open_stage route [file join $out route_rc.spef]

proc ps {value} {
    return [format %.1f $value]
}

set channel [open [file join $out route.rpt] w]
puts $channel "stage eco"
puts $channel "setup_wns_slow_ps [ps [worst_slack -max -scene slow]]"
puts $channel "setup_tns_slow_ps [ps [total_negative_slack -max -scene slow]]"
puts $channel "setup_wns_fast_ps [ps [worst_slack -max -scene fast]]"
puts $channel "hold_wns_slow_ps [ps [worst_slack -min -scene slow]]"
puts $channel "hold_wns_fast_ps [ps [worst_slack -min -scene fast]]"
puts $channel "hold_tns_fast_ps [ps [total_negative_slack -min -scene fast]]"
puts $channel "slew_violations [sta::max_slew_violation_count]"

# the ports whose budgets or edge changed
set issue_inputs [get_ports -filter "direction == input" {ig0_* ig1_*}]
set issue_outputs [get_ports -filter "direction == output" {ig0_* ig1_*}]
set result_inputs [get_ports -filter "direction == input" {cr0_* cr1_*}]
foreach {name ports direction} [list issue_in $issue_inputs from issue_out $issue_outputs to result_in $result_inputs from] {
    set path [lindex [find_timing_paths -path_delay max -scenes slow -$direction $ports] 0]
    puts $channel "${name}_setup_slow_ps [ps [get_property $path slack]]"
    set path [lindex [find_timing_paths -path_delay min -scenes fast -$direction $ports] 0]
    puts $channel "${name}_hold_fast_ps [ps [get_property $path slack]]"
}
close $channel
puts [exec cat [file join $out route.rpt]]

report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -format full_clock_expanded > [file join $out route.setup.rpt]
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded > [file join $out route.hold.rpt]
report_checks -path_delay max -scenes slow -through [concat $issue_inputs $issue_outputs $result_inputs] -group_path_count 5 \
    -fields {slew capacitance fanout} -format full_clock_expanded > [file join $out route.ports.rpt]
