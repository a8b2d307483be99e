# Clock gates' branches balanced against the register tree, after the tree is built. Sourced by the probes
# flow/probes/gate_balance.tcl and flow/probes/skew.tcl; not part of the flow (run signoff-9).
#
# The tree builder hangs every clock gate on a short tree of its own from clk and builds the register tree ten
# levels deep, so the flops behind the heads' clock gates were clocked about 90 ps before the register tree's flops
# that launch into them (the clean build of aadb8cf: u_half1.head_level_mask[856] at 292 ps, half_in_warp[6] at
# 384 ps), which cost C1's and the side port's paths into the heads that much of the period. Each gate whose flops
# arrive more than gate_balance_threshold ps before the register tree's mean gets a buffer of the tree's kind in
# front of its clock pin, fed from the net of the register tree on which the gate's flops then arrive nearest that
# mean. A second pass aims off by the error that the first left, and the better of the two stays.

proc gb_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc gb_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc gb_pin_arrival {inst pin} {
    return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

proc gb_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the flops below a net, through clock buffers only
proc gb_flops_below {net} {
    set flops {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF)} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops $inst
            } elseif {[string match BUF* $name]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $flops
}

# a net of the register tree: it reaches clk through clock buffers alone
proc gb_ungated {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set driver [gb_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc gb_gate_mean {gate} {
    set flops [gb_flops_below [[$gate findITerm GCLK] getNet]]
    return [gb_mean [lmap flop $flops {gb_pin_arrival $flop CLK}]]
}

# the buffer's input goes to the feed whose arrival is nearest aim, within radius (dbu) of place
proc gb_feed {buffer feeds place radius aim} {
    set best {}
    foreach feed $feeds {
        lassign $feed net feed_place arrival
        if {abs([lindex $feed_place 0] - [lindex $place 0]) + abs([lindex $feed_place 1] - [lindex $place 1]) > $radius} continue
        set error [expr {abs($arrival - $aim)}]
        if {![llength $best] || $error < [lindex $best 1]} {
            set best [list $net $error]
        }
    }
    if {![llength $best]} {
        error "gate balance: no net of the register tree within [expr {$radius / [[ord::get_db_block] getDbUnitsPerMicron]}] um of [[$buffer findITerm A] getName]"
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect [lindex $best 0]
    return [lindex $best 0]
}

# Balances every clock gate that lies more than threshold ps early; returns the number of gates given a buffer.
proc gate_balance {buffer_master threshold radius_um buffer_delay} {
    set block [ord::get_db_block]
    set radius [expr {$radius_um * [$block getDbUnitsPerMicron]}]
    estimate_parasitics -placement
    # the register tree: its flops' mean arrival, and each of its buffers' output net with that net's arrival
    set tree_flops {}
    set feeds {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match BUF* $name]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || ![gb_ungated $output]} continue
            lappend feeds [list $output [gb_centre $inst] [gb_pin_arrival $inst Y]]
        } elseif {[regexp {^(SDF|DFF)} $name]} {
            set net [[$inst findITerm CLK] getNet]
            if {$net ne "NULL" && [gb_ungated $net]} {
                lappend tree_flops [gb_pin_arrival $inst CLK]
            }
        }
    }
    if {![llength $tree_flops] || ![llength $feeds]} {
        error "gate balance: no register tree found"
    }
    set target [gb_mean $tree_flops]
    puts [format "gate balance: %d flops on the register tree, mean arrival %.1f ps; %d feeds" \
        [llength $tree_flops] $target [llength $feeds]]
    # gates that lie early, each with a buffer in front of its clock pin
    set balanced {}
    set index 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        if {![llength [gb_flops_below [[$gate findITerm GCLK] getNet]]]} {
            puts "gate balance: [$gate getName] kept, no flop behind it"
            continue
        }
        set gate_mean [gb_gate_mean $gate]
        set early [expr {$target - $gate_mean}]
        if {$early <= $threshold} {
            puts [format "gate balance: %s kept, its flops at %.1f ps" [$gate getName] $gate_mean]
            continue
        }
        set clock_pin [$gate findITerm CLK]
        set old_net [$clock_pin getNet]
        set pin_arrival [gb_pin_arrival $gate CLK]
        set place [gb_centre $gate]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] gate_clock_buffer_$index]
        $buffer setLocation {*}$place
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block gate_clock_$index]
        $net setSigType CLOCK
        $clock_pin disconnect
        [$buffer findITerm Y] connect $net
        $clock_pin connect $net
        # the gate's flops follow its clock pin: aim the buffer's input at the pin's arrival plus the gap
        set aim [expr {$pin_arrival + $early - $buffer_delay}]
        set feed [gb_feed $buffer $feeds $place $radius $aim]
        lappend balanced [list $gate $buffer $place $aim $gate_mean $feed]
        incr index
    }
    estimate_parasitics -placement
    set second {}
    foreach entry $balanced {
        lassign $entry gate buffer place aim before feed
        set error [expr {[gb_gate_mean $gate] - $target}]
        lappend second $error
        gb_feed $buffer $feeds $place $radius [expr {$aim - $error}]
    }
    estimate_parasitics -placement
    foreach entry $balanced error $second {
        lassign $entry gate buffer place aim before feed
        set after [gb_gate_mean $gate]
        if {abs($after - $target) > abs($error)} {
            set input [$buffer findITerm A]
            $input disconnect
            $input connect $feed
            set after [expr {$target + $error}]
        }
        puts [format "gate balance: %s from %.1f to %.1f ps (register tree %.1f ps)" [$gate getName] $before $after $target]
    }
    estimate_parasitics -placement
    return [llength $balanced]
}
