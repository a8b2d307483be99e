source [file join [file dirname [file dirname [file normalize [info script]]]] flow open.tcl]
source [file join $repo_dir eco settings.tcl]
set_thread_count $eco_threads
if {![info exists ::env(FLOW_SDC)]} {
    error "eco: FLOW_SDC must name the ECO's constraints"
}

# The base is timed as the flow times a routed stage: its extracted parasitics go in ahead of the ECO's constraints,
# so that the port budgets count from the clock arrival that sign-off sees.
set ::clock_tree_built 1
read_db $::env(BASE_DB)
read_timing {slow fast}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BASE_SPEF)
}
read_constraints
check_constraints
set_dont_use $impl_dont_use
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# base cells and their state
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Every cell from the clock ports to the register clock pins, found as the ECO check finds them, with its master,
# place and orientation.
proc clock_cells {block} {
    set cells {}
    set nets {}
    foreach port {clk ring_clk} {
        lappend nets [[$block findBTerm $port] getNet]
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [dict exists $cells [$inst getName]] || [$master isBlock]
                    || ![regexp {^(BUF|CKINV|INV|ICG|HB)} [$master getName]]} continue
            dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $cells
}

# Clock tree frozen: its cells, the clock port nets and the nets that its cells drive. The enables of the clock
# gates are left free, since they are logic that repair may mend.
set clock_tree [clock_cells $block]
foreach port {clk ring_clk} {
    set_dont_touch [sta::find_net [[[$block findBTerm $port] getNet] getName]]
}
foreach name [dict keys $clock_tree] {
    set_dont_touch [sta::find_instance $name]
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set_dont_touch [sta::find_net [[$iterm getNet] getName]]
        }
    }
}
puts "eco: [dict size $clock_tree] clock tree cells held"

remove_fillers

# Repair estimates every net from placement, with the capacitance raised as the flow's global routing raises
# it: a fresh global routing of the routed base misses the pins of over a thousand nets that its wires reach.
set rc_channel [open $rc_script]
regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} [read $rc_channel] -> ohms farads
close $rc_channel
set_wire_rc -signal -resistance $ohms -capacitance [expr {$farads * $route_cap_scale}]
estimate_parasitics -placement

foreach {layers adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
}
if {$eco_reroute ne "all"} {
    global_route -start_incremental
}

# issue-group pins: the south edge read west to east becomes the east edge read south to north
set issue_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^ig[01]_} [$bterm getName]]} {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {[$box yMin] != [$die yMin]} {
            error "eco: [$bterm getName] is not on the south edge of the base"
        }
        lappend issue_ports [list [expr {[$box xMin] + [$box xMax]}] $bterm]
    }
}
set issue_ports [lmap entry [lsort -integer -index 0 $issue_ports] {lindex $entry 1}]

set layer [[ord::get_db_tech] findLayer $pin_layer_horizontal]
set track_grid [$block findTrackGrid $layer]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
set pin_step [expr {$pin_tracks * $track_step}]
set first_track [expr {int(ceil((round($east_pins_from * $dbu) - $track_origin) / double($track_step)))}]
set pin_y [expr {$track_origin + $first_track * $track_step}]
set pin_x [expr {[$die xMax] - $pin_depth / 2.0}]
set moved {}
foreach bterm $issue_ports {
    place_pin -pin_name [$bterm getName] -layer $pin_layer_horizontal -location [list [expr {$pin_x / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -pin_size [list [expr {double($pin_depth) / $dbu}] [expr {double([$layer getWidth]) / $dbu}]] -placed_status

    # The port's buffer moves beside its pin; repair then buffers the long net behind it.
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {[$core xMax] - $width}] [expr {$pin_y - $pin_y % [[$inst getMaster] getHeight]}]
        lappend moved [$inst getName]
    }
    incr pin_y $pin_step
}
puts "eco: [llength $issue_ports] issue-group pins on the east edge, [llength $moved] port buffers beside them"

# Repair on the new budgets, clock tree untouched. It mends the interface paths that the budgets tighten: the paths
# between registers and macros are the base's, so this session leaves them out and changes no cell for them.
set sequential [all_registers]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sequential [sta::find_instance [$inst getName]]
    }
}
set_false_path -from $sequential -to $sequential
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $issue_setup_margin -skip_gate_cloning -skip_buffer_removal
puts [format "eco: setup %.1f ps at SS on the interface paths after repair, estimated from placement" [worst_slack -max -scene slow]]

# only added, moved and resized cells are legalised
set changed {}
set statuses {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name] || $name in $moved
            || [lindex [dict get $base_cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        continue
    }
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
        $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
}
puts "eco: [llength $changed] cells added, moved or resized"

# wires of every net whose pins changed or moved
set rerouted {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set rerouted [$net getName] $net
        }
    }
}
foreach bterm $issue_ports {
    dict set rerouted [[$bterm getNet] getName] [$bterm getNet]
}
# The clock nets keep the base's wires, since routing them again moved the arrivals at the flip-flops (run eco-3).
if {$eco_reroute eq "all"} {
    set rerouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND CLOCK}} {
            dict set rerouted [$net getName] $net
        }
    }
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $rerouted] nets to route again"
if {$eco_reroute eq "all"} {
    global_route -verbose -congestion_iterations 30 -congestion_report_file [file join $out eco_congestion.rpt]
} else {
    global_route -end_incremental
}

filler_placement $fill_cells
check_placement -verbose

# Any change to the clock tree stops the ECO before routing.
dict for {name cell} [clock_cells $block] {
    if {![dict exists $clock_tree $name] || [dict get $clock_tree $name] ne $cell} {
        error "eco: clock tree cell $name changed to $cell"
    }
}
if {[dict size [clock_cells $block]] != [dict size $clock_tree]} {
    error "eco: the clock tree lost cells"
}
# The changed nets are routed in a session of their own (eco/route.tcl), which a stop at pin access can repeat.
write_db [file join $out eco_place.odb]
