set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 8

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        switch -glob [$master getName] {
            ICG* { set input CLK }
            BUF* - INV* - CKINV* - HB* { set input A }
            default { return "" }
        }
        set net [[[$driver getInst] findITerm $input] getNet]
    }
    return ""
}

# The one flop whose D an output reaches through a few gates, if the output reaches nothing else; this finds
# a synchroniser's next stage behind its reset gating.
proc sole_flop_load {net} {
    set loads {}
    set pending [list $net]
    set gates 0
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[llength [$current getBTerms]]} {
            return ""
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match {SDF*} [$master getName]]} {
                if {[[$iterm getMTerm] getName] ne "D"} {
                    return ""
                }
                lappend loads $inst
            } elseif {[$master isBlock] || [string match {ICG*} [$master getName]] || [incr gates] > 6} {
                return ""
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    set loads [lsort -unique $loads]
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

set domains {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match {SDF*} $master_name]} continue
    if {![string match {SDFH*} $master_name]} {
        error "scan: [$inst getName] ($master_name) is a falling-edge flop, which the chains do not order"
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {clk ring_clk}} {
        error "scan: [$inst getName] is clocked from '$root'"
    }
    dict lappend domains $root $inst
    dict set root_of $inst $root
}

# A flop that feeds nothing but the next flop of its own domain (a synchroniser's first stage) keeps that flop
# as its successor in the chain, so that no chain ends on a first stage and every stage feeds only the next.
proc units_of {flops} {
    set successor {}
    set followed {}
    foreach flop $flops {
        set qn [[$flop findITerm QN] getNet]
        if {$qn eq "NULL"} continue
        set next [sole_flop_load $qn]
        if {$next ne "" && $next ne $flop && [dict get $::root_of $next] eq [dict get $::root_of $flop]
                && ![dict exists $followed $next]} {
            dict set successor $flop $next
            dict set followed $next 1
        }
    }
    set units {}
    foreach flop $flops {
        if {[dict exists $followed $flop]} continue
        set unit [list $flop]
        while {[dict exists $successor [lindex $unit end]]} {
            set next [dict get $successor [lindex $unit end]]
            if {$next in $unit} break
            lappend unit $next
        }
        lappend units $unit
    }
    return $units
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_y {name} {
    set bterm [$::block findBTerm $name]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    error "scan: $name is not placed"
}

# one band: sub-rows alternate east and west, an even number of them, so the chain returns west
proc band_order {units} {
    set keyed {}
    foreach unit $units {
        lappend keyed [list {*}[location [lindex $unit 0]] $unit]
    }
    set keyed [lsort -integer -decreasing -index 1 $keyed]
    set top [lindex $keyed 0 1]
    set bottom [lindex $keyed end 1]
    set height [expr {max(1, $top - $bottom + 1)}]
    set rows [expr {2 * max(1, round($height / (8.0 * $::dbu)))}]
    set order {}
    for {set row 0} {$row < $rows} {incr row} {
        set upper [expr {$top + 1 - $row * $height / double($rows)}]
        set lower [expr {$top + 1 - ($row + 1) * $height / double($rows)}]
        set members {}
        foreach entry $keyed {
            set y [lindex $entry 1]
            if {$y <= $upper && ($y > $lower || $row == $rows - 1)} {
                lappend members $entry
            }
        }
        set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
        foreach entry [lsort -integer $direction -index 0 $members] {
            lappend order {*}[lindex $entry 2]
        }
    }
    return $order
}

proc flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength $unit]
    }
    return $count
}

proc net_of_port {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc stitch {index flops} {
    set previous [net_of_port "scan_in\[$index\]"]
    foreach flop $flops {
        set si [$flop findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $::block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
        }
    }

    # the scan output's buffer from the RTL's tie now takes the chain's last flop
    set output [net_of_port "scan_out\[$index\]"]
    set driver [driver_of $output]
    if {$driver ne "" && [string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $previous
    } else {
        if {$driver ne ""} {
            set old [$driver getNet]
            $driver disconnect
        }
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
        lassign [location [lindex $flops end]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $output
    }

    # a tie cell left without loads goes
    if {[info exists old] && $old ne "NULL" && [llength [$old getITerms]] == 1 && ![llength [$old getBTerms]]} {
        set tie [lindex [$old getITerms] 0]
        if {[$tie isOutputSignal] && [string match {TIE*} [[[$tie getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$tie getInst]
            odb::dbNet_destroy $old
        }
    }
    puts "scan: chain $index has [llength $flops] flops"
}

# Core chains fill horizontal bands of equal flop count and run east and back west to their pins on the
# west edge; the top band goes to the chain whose pins are highest.
set units [lsort -integer -decreasing -index 1 [lmap unit [units_of [dict get $domains clk]] {
    list $unit [lindex [location [lindex $unit 0]] 1]
}]]
set total [flop_count [lmap entry $units {lindex $entry 0}]]
set bands {}
set band {}
set taken 0
foreach entry $units {
    set unit [lindex $entry 0]
    lappend band $unit
    incr taken [llength $unit]
    if {$taken >= ([llength $bands] + 1) * $total / double($core_chains) && [llength $bands] < $core_chains - 1} {
        lappend bands $band
        set band {}
    }
}
lappend bands $band

set chain_order [lsort -integer -decreasing -index 1 [lmap index [lsearch -all [lrepeat $core_chains x] x] {
    list $index [port_y "scan_in\[$index\]"]
}]]
foreach entry $chain_order band $bands {
    stitch [lindex $entry 0] [band_order $band]
}

# ring chain: nearest neighbour from its input pin
set ring_units [units_of [dict get $domains ring_clk]]
set here [list 0 [port_y "scan_in\[$core_chains\]"]]
set ring_order {}
while {[llength $ring_units]} {
    set best -1
    set best_distance 0
    for {set i 0} {$i < [llength $ring_units]} {incr i} {
        lassign [location [lindex $ring_units $i 0]] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best < 0 || $distance < $best_distance} {
            set best $i
            set best_distance $distance
        }
    }
    set unit [lindex $ring_units $best]
    lappend ring_order {*}$unit
    set here [location [lindex $unit end]]
    set ring_units [lreplace $ring_units $best $best]
}
stitch $core_chains $ring_order

# scan enable tree
# Timing-driven placement buffers scan_en as chains up to 64 deep, so its buffers make way for a planned tree:
# a root at the centre of the core, a buffer for each of four columns and for each of four regions in a column,
# and a buffer for each tile of at most 48 enable pins. The tree is dont_touch, so that repair leaves it as built.
# A region buffer drives at most 32 tiles: in the build of signoff-7 one region of 64 tiles spread over 54 x 33 um
# gave its farthest tile buffers 399 ps of slew at SS against the library's 320 ps.
set enable_columns 4
set enable_rows 4
set enable_tile_pins 48
set enable_region_tiles 32
set enable_port_net [[$block findBTerm scan_en] getNet]
set enable_pins {}
set old_buffers {}
set pending [list $enable_port_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match BUF* $master_name]} {
            lappend old_buffers $inst
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "SE" && [regexp {^(SDF|ICG)} $master_name]} {
            lappend enable_pins $iterm
        } else {
            error "scan: scan_en reaches [$inst getName] ($master_name), which the tree does not serve"
        }
    }
}
foreach iterm $enable_pins {
    $iterm disconnect
}
foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

proc enable_buffer {name master x y loads} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm Y] connect $net
    foreach load $loads {
        $load connect $net
    }
    lappend ::enable_tree $inst
    return $inst
}

proc centre_of {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# halves along the longer side until a tile holds few enough pins
proc tiles_of {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set middle [expr {[llength $sorted] / 2}]
    return [concat [tiles_of [lrange $sorted 0 $middle-1] $limit] [tiles_of [lrange $sorted $middle end] $limit]]
}

set core [$block getCoreArea]
set regions {}
foreach iterm $enable_pins {
    lassign [location [$iterm getInst]] x y
    set column [expr {min($enable_columns - 1, ($x - [$core xMin]) * $enable_columns / [$core dx])}]
    set row [expr {min($enable_rows - 1, ($y - [$core yMin]) * $enable_rows / [$core dy])}]
    dict lappend regions [list $column $row] [list $x $y $iterm]
}

set enable_tree {}
set column_buffers {}
for {set column 0} {$column < $enable_columns} {incr column} {
    set region_buffers {}
    for {set row 0} {$row < $enable_rows} {incr row} {
        if {![dict exists $regions [list $column $row]]} continue
        set tile_buffers {}
        set index 0
        foreach tile [tiles_of [dict get $regions [list $column $row]] $enable_tile_pins] {
            set inst [enable_buffer scan_enable_tile_${column}_${row}_$index BUFx6f_ASAP7_75t_L {*}[centre_of $tile] \
                [lmap point $tile {lindex $point 2}]]
            lappend tile_buffers [list {*}[location $inst] [$inst findITerm A]]
            incr index
        }
        set groups [tiles_of $tile_buffers $enable_region_tiles]
        set group 0
        foreach tiles $groups {
            set name scan_enable_region_${column}_$row
            if {[llength $groups] > 1} {
                append name _$group
            }
            set inst [enable_buffer $name BUFx12f_ASAP7_75t_L {*}[centre_of $tiles] [lmap point $tiles {lindex $point 2}]]
            lappend region_buffers [list {*}[location $inst] [$inst findITerm A]]
            incr group
        }
    }
    if {![llength $region_buffers]} continue
    set inst [enable_buffer scan_enable_column_$column BUFx12f_ASAP7_75t_L {*}[centre_of $region_buffers] \
        [lmap point $region_buffers {lindex $point 2}]]
    lappend column_buffers [list {*}[location $inst] [$inst findITerm A]]
}
set root [enable_buffer scan_enable_root BUFx12f_ASAP7_75t_L {*}[centre_of $column_buffers] \
    [lmap point $column_buffers {lindex $point 2}]]
[$root findITerm A] connect $enable_port_net

# supply pins first, since global_connect passes over instances that are dont_touch
global_connect
foreach inst $enable_tree {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
}
puts "scan: scan_en reaches [llength $enable_pins] enable pins through [llength $enable_tree] buffers, four in series"
