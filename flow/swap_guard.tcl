# Threshold-voltage swaps on a routed design: record_cells notes every cell's master, outline, pins and
# connections; check_swaps then stops the flow unless the only changes are swaps between masters of the same
# outline and pins.

# a master's outline and pin shapes, once for each master
proc master_shape {master} {
    set name [$master getName]
    if {![dict exists $::master_shapes $name]} {
        set pins {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend pins [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        dict set ::master_shapes $name [list [$master getWidth] [$master getHeight] [lsort $pins]]
    }
    return [dict get $::master_shapes $name]
}
set ::master_shapes {}

proc outline {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]]
    }
    return [list [master_shape [$inst getMaster]] [$inst getOrient] {*}[$inst getLocation] [lsort $nets]]
}

proc record_cells {} {
    set ::recorded_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::recorded_cells [$inst getName] [list [[$inst getMaster] getName] [outline $inst]]
    }
}

proc check_swaps {} {
    set swapped 0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        incr count
        set name [$inst getName]
        if {![dict exists $::recorded_cells $name]} {
            error "swap: $name was added, and it has no wires"
        }
        lassign [dict get $::recorded_cells $name] master shape
        if {[[$inst getMaster] getName] eq $master} {
            if {[outline $inst] ne $shape} {
                error "swap: $name moved or changed its connections"
            }
            continue
        }
        if {[outline $inst] ne $shape} {
            error "swap: $name changed from $master to [[$inst getMaster] getName], with another outline, other pins or other connections"
        }
        incr swapped
    }
    if {$count != [dict size $::recorded_cells]} {
        error "swap: [expr {[dict size $::recorded_cells] - $count}] cells were removed"
    }
    puts "swap: $swapped cells swapped to another threshold voltage, outlines, pins and connections unchanged"
    return $swapped
}
