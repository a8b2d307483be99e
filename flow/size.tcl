source [file join [file dirname [info script]] open.tcl]
source [file join $flow_dir size_up.tcl]

# Sizing on the routed design, against the parasitics extracted from its wires. On the routed database of signoff-8
# the worst stages were cells of the smallest drive on wires that placement had not foreseen (an INVx1 at 230 ps of
# slew on 21 fF). A resized cell can overlap its neighbours and its pins move, so the route stage legalises it and
# routes its nets again with the delay cells' (flow/hold_route.tcl). The timing below keeps the routed wires.
set ::clock_tree_built 1
open_stage swap [file join $out detail_route_rc.spef]

proc timing_summary {when} {
    puts [format "size: %s: setup %.1f ps (TNS %.1f ps) at SS, hold %.1f ps at FF" \
        $when [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] [worst_slack -min -scene fast]]
}

timing_summary "routed, swapped"
# drivers on failing paths with this output slew (ps at SS) or more
set size_slew 100
set sized [size_up $size_slew]
set listing [open [file join $out size_cells.txt] w]
foreach name $sized {
    puts $listing $name
}
close $listing
timing_summary "sized, wires as routed"

save_stage size
