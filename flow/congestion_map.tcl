source [file join [file dirname [info script]] open.tcl]

set stage $::env(MAP_STAGE)
if {$stage in {cts global_route}} {
    set ::clock_tree_built 1
}
open_stage $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The global_route stage keeps its routing grid in the database. Other stages are routed here as the flow
# routes the clock-tree database, without the repair that follows.
if {$stage ne "global_route"} {
    foreach {layers adjustment} $route_adjustment {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -verbose -congestion_iterations 30 -allow_congestion \
        -congestion_report_file [file join $out ${stage}_map_congestion.rpt]
}

# Usage and track capacity of every grid cell are summed over square bins of map_bin um, each layer apart and
# each direction over its layers. The usage counts the capacity kept back by the layer adjustments and the
# blockages as well as the wires, so a bin without wires reads about its layer's adjustment.
set map_bin 10.0
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc bin_index {lines at} {
    return [lmap line $lines {expr {int($line / ($at * $::dbu))}}]
}
set bin_x [bin_index $grid_x $map_bin]
set bin_y [bin_index $grid_y $map_bin]
set columns [expr {[lindex $bin_x end] + 1}]
set rows [expr {[lindex $bin_y end] + 1}]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
        lappend layers $layer
    }
}
array set usage {}
array set capacity {}
foreach layer $layers {
    set name [$layer getName]
    set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "horizontal" : "vertical"}]
    set full($name) 0
    for {set x 0} {$x < [llength $grid_x]} {incr x} {
        set column [lindex $bin_x $x]
        for {set y 0} {$y < [llength $grid_y]} {incr y} {
            set key $column,[lindex $bin_y $y]
            set used [$grid getUsage $layer $x $y]
            set cap [$grid getCapacity $layer $x $y]
            if {$cap > 0 && $used >= 0.9 * $cap} {
                incr full($name)
            }
            foreach map [list $name $direction] {
                if {![info exists usage($map,$key)]} {
                    set usage($map,$key) 0.0
                    set capacity($map,$key) 0.0
                }
                set usage($map,$key) [expr {$usage($map,$key) + $used}]
                set capacity($map,$key) [expr {$capacity($map,$key) + $cap}]
            }
        }
    }
}

# rows from north to south; a bin without capacity on the layer shows as a dot
set channel [open [file join $out ${stage}_congestion_map.txt] w]
puts $channel "stage $stage, bins of $map_bin um, percent of the tracks in use (wires, adjustment and blockages)"
foreach layer $layers {
    puts $channel "grid cells at 90% or more on [$layer getName]: $full([$layer getName])"
}
foreach map [concat horizontal vertical [lmap layer $layers {$layer getName}]] {
    puts $channel "\n$map"
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
        set line [format "%5.0f " [expr {$row * $map_bin}]]
        for {set column 0} {$column < $columns} {incr column} {
            set key $column,$row
            if {![info exists capacity($map,$key)] || $capacity($map,$key) == 0} {
                append line "  ."
            } else {
                append line [format "%3.0f" [expr {min(99, 100.0 * $usage($map,$key) / $capacity($map,$key))}]]
            }
        }
        puts $channel $line
    }
    set line "      "
    for {set column 0} {$column < $columns} {incr column} {
        append line [format "%3.0f" [expr {fmod($column * $map_bin, 100)}]]
    }
    puts $channel $line
}
close $channel

# Under the GUI the routing congestion heat map and the placement it rests on are also drawn.
if {[gui::enabled]} {
    set die [$block getDieArea]
    proc save_view {name} {
        gui::save_image [file join $::out ${::stage}_$name.png] \
            [expr {double([$::die xMin]) / $::dbu}] [expr {double([$::die yMin]) / $::dbu}] \
            [expr {double([$::die xMax]) / $::dbu}] [expr {double([$::die yMax]) / $::dbu}] 1500 0
    }
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_view layout
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_view congestion
    exit
}
