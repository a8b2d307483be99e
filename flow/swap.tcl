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
# Batch swaps. The resizer's swap sequence times the whole design again after each move once the clock is
# propagated (runs cts-6 and cts-7), so the swaps are made here in rounds: each round takes the L cells whose worst
# path misses the margin, worst first, swaps each to its SL twin and times the design once. The share of SL cells
# stays under swap_share of the standard cells, below the specification's 35%; the rounds take 60, 30 and 10% of
# what lies under it at the start. Clock-network cells keep their flavour, so the tree's latency does not change, and
# the delay cells keep theirs, so that hold repair can count on them.
set swap_share 0.30
set swap_round_share {0.6 0.3 0.1}

proc swap_candidates {} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(HB|TAP|DECAP|FILL|TIE|ICG|DFF|SDF|DLL|DHL)} $base]} {
            continue
        }
        set worst ""
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock 1
            }
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            set slack [get_property [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
            if {$slack eq "INF" || $slack eq "-INF"} continue
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$clock || $worst eq "" || $worst >= $::eco_setup_margin} continue
        lappend candidates [list $inst ${base}_ASAP7_75t_SL $worst]
    }
    return [lsort -real -index 2 $candidates]
}

proc sl_count {} {
    set sl 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DECAP|FILL)} $master] || [[$inst getMaster] isBlock]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL $master]} {
            incr sl
        }
    }
    return [list $sl $cells]
}

set db [ord::get_db]
lassign [sl_count] sl cells
set budget [expr {int($swap_share * $cells) - $sl}]
set first_budget $budget
puts "swap: $sl of $cells standard cells are SL; the rounds may swap $budget more"
foreach share $swap_round_share {
    if {$budget <= 0 || [worst_slack -max -scene slow] >= $eco_setup_margin} break
    set candidates [swap_candidates]
    set take [expr {min([llength $candidates], $budget, max(1, int($share * $first_budget)))}]
    set swapped 0
    foreach candidate [lrange $candidates 0 [expr {$take - 1}]] {
        lassign $candidate inst twin
        set master [$db findMaster $twin]
        if {$master eq "NULL" || [sta::find_liberty_cell $twin] eq "NULL"} continue
        $inst swapMaster $master
        incr swapped
    }
    incr budget -$swapped
    puts "swap: round: [llength $candidates] L cells below the margin, the worst $swapped swapped to SL"
    timing_summary "after the round"
}
lassign [sl_count] sl cells
puts [format "swap: %d of %d standard cells are SL (%.1f%%)" $sl $cells [expr {100.0 * $sl / $cells}]]
report_parasitic_annotation

timing_summary "after the swaps"

check_swaps

save_stage swap
