# Probe, not part of the build: setup repair on the tree stage's database with the clock propagated, PROBE_MOVES
# moves at most (0: no limit), with the tree's setup margin, then hold repair as the tree stage makes it. It reads
# cts.odb from FLOW_BUILD, reports each step's setup and hold and the time it took, and writes no database.
source [file join [file dirname [info script]] .. open.tcl]
set ::clock_tree_built 1
open_stage cts
estimate_parasitics -placement
proc figures {label} {
    puts [format "probe: %s: setup %.1f ps (TNS %.1f ns) at SS, hold %.1f ps at FF" $label \
        [worst_slack -max -scene slow] [expr {[total_negative_slack -max -scene slow] / 1000.0}] \
        [worst_slack -min -scene fast]]
}
figures "tree stage"
unset_dont_use $::hold_cells
set start [clock seconds]
set moves $::env(PROBE_MOVES)
if {$moves > 0} {
    repair_timing -setup -setup_margin $::tree_setup_margin -repair_tns 0 -max_iterations $moves
} else {
    repair_timing -setup -setup_margin $::tree_setup_margin
}
figures "setup repair, [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -hold -setup_margin $::tree_setup_margin -hold_margin $::hold_margin
figures "hold repair, [expr {[clock seconds] - $start}] s"
detailed_placement
estimate_parasitics -placement
figures "legalised"
report_checks -path_delay max -scene slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
