# Threshold-voltage swaps on the placed design, ahead of the clock tree: L cells on the paths below the margin (ps,
# ideal clock, wires estimated from placement) take their SL twins in timed rounds, worst first, while SL cells stay
# under the share of the standard cells. The kit's L and SL flavours of a cell share their outline and pins.
proc place_swap_candidates {margin} {
    set list {}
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
        if {$clock || $worst eq "" || $worst >= $margin} continue
        lappend list [list $inst ${base}_ASAP7_75t_SL $worst]
    }
    return [lsort -real -index 2 $list]
}

proc place_swap_share {} {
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

proc place_swap {margin share} {
    set db [ord::get_db]
    puts [format "place swap: setup %.1f ps at SS before the swaps, ideal clock" [worst_slack -max -scene slow]]
    lassign [place_swap_share] sl cells
    set budget [expr {int($share * $cells) - $sl}]
    set first $budget
    foreach round_share {0.6 0.3 0.1} {
        if {$budget <= 0 || [worst_slack -max -scene slow] >= $margin} break
        set list [place_swap_candidates $margin]
        set take [expr {min([llength $list], $budget, max(1, int($round_share * $first)))}]
        set swapped 0
        foreach candidate [lrange $list 0 [expr {$take - 1}]] {
            lassign $candidate inst twin
            set master [$db findMaster $twin]
            if {$master eq "NULL" || [sta::find_liberty_cell $twin] eq "NULL"} continue
            $inst swapMaster $master
            incr swapped
        }
        incr budget -$swapped
        puts [format "place swap: %d L cells below %s ps, the worst %d swapped to SL; setup %.1f ps" \
            [llength $list] $margin $swapped [worst_slack -max -scene slow]]
    }
    lassign [place_swap_share] sl cells
    puts [format "place swap: %d of %d standard cells are SL (%.1f%%)" $sl $cells [expr {100.0 * $sl / $cells}]]
}
