# Probe, not part of the build: one round of batch sizing on the tree stage's database. Drivers on failing paths whose
# output slew at SS reaches PROBE_SLEW (ps) take the next drive of their function, in SL where the kit has that size;
# flip-flops, clock-network, delay, tie and tap cells keep their masters. It reads cts.odb from FLOW_BUILD with the
# slow corner only, legalises and reports setup; it writes no database. Run record sizing-1.
source [file join [file dirname [info script]] .. open.tcl]

proc size_up_masters {} {
    set sizes [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_ASAP7_75t_(L|SL|R)$} $name -> function drive fast vt]} continue
            if {[regexp {^(HB|TAP|DECAP|FILL|TIE|ICG|DFF|SDF|DLL|DHL)} $function]} continue
            set strength [expr {$drive + ($fast eq "f" ? 0.5 : 0)}]
            dict lappend sizes $function,$vt [list $strength $name]
        }
    }
    dict for {key list} $sizes {
        dict set sizes $key [lsort -real -index 0 $list]
    }
    return $sizes
}

proc size_up {slew_limit} {
    set db [ord::get_db]
    set sizes [size_up_masters]
    set sized 0
    set candidates 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || ![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_ASAP7_75t_(L|SL|R)$} $name -> function drive fast vt]} continue
        if {![dict exists $sizes $function,$vt]} continue
        set clock 0
        set worst ""
        set slew 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[$net getSigType] eq "CLOCK"} {
                set clock 1
            }
            if {![$iterm isOutputSignal]} continue
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            set slack [get_property $pin slack_max]
            if {$slack eq "INF" || $slack eq "-INF"} continue
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set slew [get_property $pin slew_max]
            }
        }
        if {$clock || $worst eq "" || $worst >= 0} continue
        incr candidates
        if {$slew < $slew_limit} continue

        set strength [expr {$drive + ($fast eq "f" ? 0.5 : 0)}]
        set next ""
        foreach entry [dict get $sizes $function,$vt] {
            if {[lindex $entry 0] > $strength} {
                set next [lindex $entry 1]
                break
            }
        }
        if {$next eq ""} continue
        if {$vt eq "L"} {
            set twin [regsub {_L$} $next _SL]
            if {[$db findMaster $twin] ne "NULL" && [sta::find_liberty_cell $twin] ne "NULL"} {
                set next $twin
            }
        }
        if {[sta::find_liberty_cell $next] eq "NULL"} continue
        $inst swapMaster [$db findMaster $next]
        incr sized
    }
    estimate_parasitics -placement
    puts [format "size up: %d of %d drivers on failing paths sized up (slew %s ps or more); setup %.1f ps at SS" \
        $sized $candidates $slew_limit [worst_slack -max -scene slow]]
}

set ::clock_tree_built 1
open_stage cts "" {slow}
estimate_parasitics -placement
puts [format "probe: tree stage: setup %.1f ps (TNS %.1f ps) at SS" [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
for {set round 0} {$round < $::env(PROBE_ROUNDS)} {incr round} {
    size_up $::env(PROBE_SLEW)
}
detailed_placement
estimate_parasitics -placement
set sl 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DECAP|FILL)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr sl
    }
}
puts [format "probe: legalised: setup %.1f ps (TNS %.1f ps) at SS, %d of %d standard cells SL" \
    [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] $sl $cells]
report_checks -path_delay max -scene slow -fields {slew cap fanout} -digits 1
