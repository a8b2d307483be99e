# Drivers on failing paths whose output slew at SS reaches the limit (ps) take the next drive of their function, in
# SL where the kit has that size. Flip-flops, clock-network, delay, tie and tap cells keep their masters. One round
# only: in a second round the larger input pins slowed the stages ahead of them (runs sizing-1 and route-7).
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
    set sized {}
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
        lappend sized [$inst getName]
    }
    puts [format "size up: %d of %d drivers on failing paths sized up (output slew %s ps or more at SS)" \
        [llength $sized] $candidates $slew_limit]
    return $sized
}
