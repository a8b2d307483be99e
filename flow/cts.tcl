source [file join [file dirname [info script]] open.tcl]

open_stage place
set block [ord::get_db_block]
estimate_parasitics -placement

# The tree builder would give the SRAMs a macro tree of their own, clocked well before the flops that feed
# them, so their clock pins leave the net for the build and join the register tree beside them afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        lappend sram_clocks $iterm
        $iterm disconnect
    }
}

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# a leaf of the register tree: its net reaches clk through clock buffers alone, not through a gate
proc ungated {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set leaves {}
foreach flop [$block getInsts] {
    if {![string match SDF* [[$flop getMaster] getName]]} continue
    set net [[$flop findITerm CLK] getNet]
    if {![dict exists $leaves $net]} {
        dict set leaves $net [ungated $net]
    }
    if {[dict get $leaves $net]} {
        lappend leaf_flops [list $net {*}[$flop getLocation]]
    }
}

proc nearest_leaf {iterm} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach entry $::leaf_flops {
        lassign $entry net flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}
foreach iterm $sram_clocks {
    $iterm connect [nearest_leaf $iterm]
}

# the delay cells serve hold repair from here on
unset_dont_use $hold_cells

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100
detailed_placement
check_placement -verbose

save_stage cts
