source [file join [file dirname [info script]] open.tcl]

# Setup repair on the routed design, with the parasitics extracted from its wires. Only threshold-voltage swaps are
# allowed: the kit's L, R and SL flavours of a cell share its outline and pins, so the routed wires stay as they
# are and no routing follows. Hold is mended in the next stage, which routes the nets that it changes.
set ::clock_tree_built 1
open_stage detail_route [file join $out detail_route_rc.spef]
set block [ord::get_db_block]

proc timing_summary {when} {
    puts [format "swap: %s: setup %.1f ps (TNS %.1f ps) at SS, hold %.1f ps at FF, %d slew violations" \
        $when [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] [worst_slack -min -scene fast] \
        [sta::max_slew_violation_count]]
}

source [file join $flow_dir swap_guard.tcl]

timing_summary "routed"
record_cells

if {$swap_moves > 0} {
    repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning \
        -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -repair_tns 0 -max_iterations $swap_moves
}
timing_summary "after the swaps"

check_swaps

save_stage swap
