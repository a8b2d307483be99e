source [file join [file dirname [info script]] open.tcl]

# Hold at one corner, in a session that loads that corner alone, on the routed wires' parasitics, as sign-off
# times it. With both corners loaded the flow found the slow corner's worst hold path 1.4 ps better than this.
set ::clock_tree_built 1
set corner $::env(HOLD_CORNER)
set stage $::env(HOLD_STAGE)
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
foreach {pin slack} $ends {
    set chain {}
    while {[llength $chain] < 3 && [hold_slack $pin] < $hold_eco_margin} {
        set name hold_${corner}_[incr count]
        set name [buffer_name [insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [get_pins $pin] \
            -location [pin_location $pin] -buffer_name $name -net_name ${name}_net]]
        set fitted ""
        foreach cell $hold_cells {
            replace_cell [get_cells $name] [get_lib_cells */$cell]
            if {[setup_slack $pin] < $hold_eco_setup_margin} break
            set fitted $cell
            if {[hold_slack $pin] >= $hold_eco_margin} break
        }
        if {$fitted eq ""} {
            remove_buffers $name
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
puts [format "hold: %d endpoints take %d delay cells at %s, %d stay below zero; worst now %.2f ps" \
    [expr {[llength $mended] / 2}] $cells $corner $unmended [worst_slack -min -scene $corner]]

set listing [open [file join $out hold_cells_$corner.txt] w]
foreach {pin chain} $mended {
    puts $listing "$pin $chain"
}
close $listing
