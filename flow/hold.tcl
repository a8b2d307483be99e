source [file join [file dirname [info script]] open.tcl]

# Hold at one corner, in a session that loads that corner alone, on the routed wires' parasitics, as sign-off
# times it. With both corners loaded the flow found the slow corner's worst hold path 1.4 ps better than this.
set ::clock_tree_built 1
set corner $::env(HOLD_CORNER)
set stage $::env(HOLD_STAGE)
set database [file join $out $stage.odb]
# HOLD_SETUP_LIST is written by the slow repair session and read by the fast one
if {$::env(HOLD_MODE) eq "repair"} {
    set setup_list $::env(HOLD_SETUP_LIST)
    if {$corner eq "slow"} {
        file delete -force $setup_list
    }
}
open_stage $stage $::env(HOLD_SPEF) [list $corner]
unset_dont_use $hold_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc hold_slack {pin} {
    return [get_property [get_pins $pin] slack_min]
}
proc setup_slack {pin} {
    return [get_property [get_pins $pin] slack_max]
}

set ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $hold_eco_margin -sort_by_slack] {
    lappend ends [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
}
set worst [worst_slack -min -scene $corner]
puts [format "hold: %s at %s: worst %.2f ps, %d endpoints below %.1f ps" $stage $corner $worst \
    [expr {[llength $ends] / 2}] $hold_eco_margin]
set listing [open [file join $out ${stage}_hold_$corner.txt] w]
foreach {pin slack} $ends {
    puts $listing [format "%s %.2f" $pin $slack]
}
close $listing
if {$::env(HOLD_MODE) eq "check"} {
    exit
}

# The fast session times FF alone, where setup never binds, so the slow session lists the SS setup slack of every
# endpoint below the list's bound before it adds a cell, and the fast session reads it. A missing list, one of
# another database or a line that does not parse stops the fast session.
proc database_stamp {} {
    return [list $::stage [file mtime $::database] [file size $::database]]
}

if {$corner eq "slow"} {
    set slow_slack {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $hold_eco_setup_listed] {
        set pin [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {![dict exists $slow_slack $pin] || $slack < [dict get $slow_slack $pin]} {
            dict set slow_slack $pin $slack
        }
    }
    set listing [open $setup_list.new w]
    puts $listing "setup slow [database_stamp] below $hold_eco_setup_listed"
    dict for {pin slack} $slow_slack {
        puts $listing [format "%.2f %s" $slack $pin]
    }
    close $listing
    file rename -force $setup_list.new $setup_list
    puts [format "hold: %d endpoints below %.1f ps of setup at slow listed for the fast session" \
        [dict size $slow_slack] $hold_eco_setup_listed]
} else {
    if {[catch {open $setup_list} listing]} {
        error "hold: no list of slow setup slack ($setup_list), so the fast session cannot guard setup at SS"
    }
    set lines [split [read -nonewline $listing] "\n"]
    close $listing
    set header [lindex $lines 0]
    if {![regexp {^setup slow (.*) below ([0-9.]+)$} $header -> listed_stamp slow_bound]
            || ![string is double -strict $slow_bound]} {
        error "hold: $setup_list has no header of a slow setup list"
    }
    if {$listed_stamp ne [database_stamp]} {
        error "hold: $setup_list lists $listed_stamp, not this session's database ([database_stamp])"
    }
    set slow_slack {}
    foreach line [lrange $lines 1 end] {
        if {![regexp {^(-?[0-9]+\.[0-9]+) (\S+)$} $line -> slack pin]} {
            error "hold: $setup_list: line '$line' is not a slack and a pin"
        }
        dict set slow_slack $pin $slack
    }
    puts [format "hold: %d endpoints below %.1f ps of setup at slow read from %s" \
        [dict size $slow_slack] $slow_bound $setup_list]
}

# A fitted chain keeps setup at its margin at this corner and, in the fast session, at SS: the chain's SS delay is
# taken as hold_eco_slow_ratio times the setup slack that it costs at FF, and an endpoint that is not listed has at
# least the list's bound.
proc setup_kept {pin fast_before} {
    set fast_after [setup_slack $pin]
    if {$fast_after < $::hold_eco_setup_margin} {
        return 0
    }
    if {$::corner eq "slow"} {
        return 1
    }
    set slow $::slow_bound
    if {[dict exists $::slow_slack $pin]} {
        set slow [dict get $::slow_slack $pin]
    }
    set cost [expr {max(0.0, $fast_before - $fast_after)}]
    return [expr {$slow - $::hold_eco_slow_ratio * $cost >= $::hold_eco_setup_margin}]
}

# A delay cell goes in front of each endpoint, the smallest that brings hold to the margin while setup keeps its
# own, up to three in series. What is found here is replayed by the routing session.
proc pin_location {pin} {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# insert_buffer may add a number to the name that it is given
proc buffer_name {buffer} {
    if {[catch {$buffer getName} name]} {
        set name [get_full_name $buffer]
    }
    return $name
}

set mended {}
set unmended 0
set count 0
set refused 0
foreach {pin slack} $ends {
    set chain {}
    set fast_before [setup_slack $pin]
    while {[llength $chain] < 3 && [hold_slack $pin] < $hold_eco_margin} {
        set name hold_${corner}_[incr count]
        set name [buffer_name [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [get_pins $pin] \
            -location [pin_location $pin] -buffer_name $name -net_name ${name}_net]]
        set fitted ""
        foreach cell $hold_cells {
            replace_cell [get_cells $name] [get_lib_cells */$cell]
            if {![setup_kept $pin $fast_before]} break
            set fitted $cell
            if {[hold_slack $pin] >= $hold_eco_margin} break
        }
        if {$fitted eq ""} {
            remove_buffers $name
            incr refused
            break
        }
        replace_cell [get_cells $name] [get_lib_cells */$fitted]
        lappend chain $fitted
    }
    if {[llength $chain]} {
        lappend mended $pin $chain
    }
    if {[hold_slack $pin] < 0} {
        incr unmended
        puts [format "hold: %s left at %.2f ps" $pin [hold_slack $pin]]
    }
}
set cells 0
foreach {pin chain} $mended {
    incr cells [llength $chain]
}
puts [format "hold: %d endpoints take %d delay cells at %s, %d stay below zero, %d held short by the setup guard; worst now %.2f ps" \
    [expr {[llength $mended] / 2}] $cells $corner $unmended $refused [worst_slack -min -scene $corner]]

set listing [open [file join $out hold_cells_$corner.txt] w]
foreach {pin chain} $mended {
    puts $listing "$pin $chain"
}
close $listing
