# Probe, not part of the build: threshold-voltage swaps on the placed design, ahead of the clock tree, so that the
# tree stage's repair starts from faster cells. It reads place.odb from FLOW_BUILD, swaps L cells on the paths below
# PROBE_MARGIN (ps, ideal clock, wires estimated from placement) to their SL twins in timed rounds, worst first, under
# PROBE_SHARE of the standard cells, and writes place.odb back into the same folder. The clock-tree stage is then run
# on it by hand (flow/cts.tcl with the same FLOW_BUILD). Run record cts-9.
source [file join [file dirname [info script]] .. open.tcl]

open_stage place
estimate_parasitics -placement
set margin $::env(PROBE_MARGIN)
set share $::env(PROBE_SHARE)

proc summary {when} {
    puts [format "probe: %s: setup %.1f ps (TNS %.1f ps) at SS, ideal clock" $when \
        [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
}

proc candidates {margin} {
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

summary "placed"
set db [ord::get_db]
lassign [sl_count] sl cells
set budget [expr {int($share * $cells) - $sl}]
set first $budget
foreach round_share {0.6 0.3 0.1} {
    if {$budget <= 0 || [worst_slack -max -scene slow] >= $margin} break
    set list [candidates $margin]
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
    puts "probe: round: [llength $list] L cells below $margin ps, the worst $swapped swapped to SL"
    summary "after the round"
}
lassign [sl_count] sl cells
puts [format "probe: %d of %d standard cells are SL (%.1f%%)" $sl $cells [expr {100.0 * $sl / $cells}]]
save_stage place
