# Probe, not part of the build: the clock gates' branches balanced against the register tree
# (flow/gate_balance.tcl) on the tree stage's database. It reads cts.odb from FLOW_BUILD, reports setup and hold
# before and after, legalises, and writes no database.
source [file join [file dirname [info script]] .. open.tcl]
source [file join [file dirname [info script]] .. gate_balance.tcl]
set ::clock_tree_built 1
open_stage cts
estimate_parasitics -placement
proc figures {label} {
    puts [format "probe: %s: setup %.1f ps (TNS %.1f ns) at SS, hold %.1f ps (TNS %.1f ns) at FF" $label \
        [worst_slack -max -scene slow] [expr {[total_negative_slack -max -scene slow] / 1000.0}] \
        [worst_slack -min -scene fast] [expr {[total_negative_slack -min -scene fast] / 1000.0}]]
    set heads [get_cells -filter "ref_name =~ SDF*" u_half*.head_*]
    report_checks -path_delay max -scene slow -from $heads -format end -group_path_count 3
}
figures "tree stage"
set count [gate_balance BUFx12_ASAP7_75t_L $::env(PROBE_THRESHOLD) 40 35]
puts "probe: $count gates given a buffer"
figures "balanced"
detailed_placement
estimate_parasitics -placement
figures "legalised"
report_checks -path_delay max -scene slow -group_path_count 10 -endpoint_path_count 1 -format end
report_clock_min_period
