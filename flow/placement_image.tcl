source [file join [file dirname [info script]] open.tcl]

read_db [file join $out place.odb]
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# cells, macros, blockages and pins; the supply mesh would hide them
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/*" visible false
gui::save_image [file join $out placement.png] \
    [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}] 1500 0

# Pins are too thin to see at this scale, so each is drawn afterwards as a mark just outside its edge, on a
# border of 24 pixels, coloured by its port group.
set scale [expr {1500.0 / [$die dx]}]
set border 24
set height [expr {[$die dy] * $scale}]
set marks [open [file join $out placement_pins.mvg] w]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(VDD|VSS)} $name]} continue
    if {[regexp {^cr} $name]} {
        set colour "#d03030"
    } elseif {[regexp {^ig} $name]} {
        set colour "#3050d0"
    } else {
        set colour "#e09000"
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) * $scale + $border}]
        set y [expr {([$die yMax] - ([$box yMin] + [$box yMax]) / 2.0) * $scale + $border}]
        if {[$box yMax] >= [$die yMax]} {
            set corners [list [expr {$x - 1}] 4 [expr {$x + 1}] [expr {$border - 2}]]
        } elseif {[$box yMin] <= [$die yMin]} {
            set corners [list [expr {$x - 1}] [expr {$height + $border + 2}] [expr {$x + 1}] [expr {$height + 2 * $border - 4}]]
        } elseif {[$box xMin] <= [$die xMin]} {
            set corners [list 4 [expr {$y - 1}] [expr {$border - 2}] [expr {$y + 1}]]
        } else {
            set corners [list [expr {1500 + $border + 2}] [expr {$y - 1}] [expr {1500 + 2 * $border - 4}] [expr {$y + 1}]]
        }
        puts $marks [format "fill %s rectangle %.0f,%.0f %.0f,%.0f" $colour {*}$corners]
    }
}
close $marks
exit
