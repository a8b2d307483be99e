source [file join [file dirname [info script]] open.tcl]

read_views
read_timing {slow fast}
read_verilog [file join $out synth.v]
link_design $top
source [file join $flow_dir scan_replace.tcl]
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# outline from the frozen netlist's cell area and the macros at the starting utilisation, 1.5:1, long east-west
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: this netlist has %.1f um2 of standard cells; the outline comes from the frozen %.1f um2" \
    $cell_area $frozen_cell_area]
set cell_area $frozen_cell_area
set core_area [expr {($cell_area + $macro_area) / $utilisation}]

foreach lib [[ord::get_db] getLibs] {
    if {[set site_master [$lib findSite $site]] ne "NULL"} break
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]

# macro columns, found by master and half
proc half_macros {half master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "[lindex $::half_instances $half].*" [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {![llength $found]} {
        error "no $master in [lindex $::half_instances $half]"
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

set columns {}
foreach half {0 1} {
    set split [half_macros $half fakeram7_128x64]
    set reconvergence [half_macros $half fakeram7_256x34]
    set barrier [half_macros $half fakeregfile_64x64]
    set wait_exit [half_macros $half fakeregfile_32x46]
    set middle [expr {[llength $split] / 2}]
    dict set columns $half outer [concat [lrange $split 0 $middle-1] $wait_exit [lrange $split $middle end]]
    dict set columns $half inner [linsert $reconvergence 1 {*}$barrier]
}

proc column_size {insts} {
    set width 0.0
    set height 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set width [expr {max($width, [um [$master getWidth]])}]
        set height [expr {$height + [um [$master getHeight]]}]
    }
    return [list $width $height]
}
lassign [column_size [dict get $columns 0 outer]] outer_width outer_height
lassign [column_size [dict get $columns 0 inner]] inner_width inner_height

set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set core_height [expr {$core_width / $aspect_ratio}]
set spine_height [expr {max($outer_height, $inner_height) + 2 * ([llength [dict get $columns 0 outer]] + 1) * $macro_halo}]
if {$core_height < $spine_height} {
    puts "floorplan: core height [format %.1f $core_height] um is less than the macro spine's [format %.1f $spine_height] um, so the core grows"
    set core_height $spine_height
    set core_width [expr {$core_height * $aspect_ratio}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

# macro spine
# Half 0 lies west of the centre line and half 1 is its mirror image. Each outer column faces its pins
# (all on the master's west edge) to its own half's logic, each inner column to the centre channel.
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set middle_x [expr {$die_width / 2.0}]
set inner_pin_x [expr {$middle_x - $centre_channel / 2.0}]
set outer_pin_x [expr {$inner_pin_x - $inner_width - $back_gap - $outer_width}]

proc place_column {insts pin_x facing half} {
    lassign [column_size $insts] width height
    set gap [expr {($::core_height - $height) / ([llength $insts] + 1)}]
    set y [expr {$::core_top - $gap}]
    foreach inst $insts {
        set master [$inst getMaster]
        set w [um [$master getWidth]]
        set y [expr {$y - [um [$master getHeight]]}]
        if {$facing eq "west"} {
            set x $pin_x
            set orient R0
        } else {
            set x [expr {$pin_x - $w}]
            set orient MY
        }
        if {$half == 1} {
            set x [expr {2 * $::middle_x - $x - $w}]
            set orient [expr {$orient eq "R0" ? "MY" : "R0"}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        $inst setPlacementStatus FIRM
        set y [expr {$y - $gap}]
    }
}
foreach half {0 1} {
    place_column [dict get $columns $half outer] $outer_pin_x west $half
    place_column [dict get $columns $half inner] $inner_pin_x east $half
}

# a macro outside the core or on another stops the flow
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
}

# keep-out for the thermal sensor and process monitor
set keepout_x [expr {$keepout_from_west - $keepout_size / 2.0}]
set keepout_y [expr {$die_height / 2.0 - $keepout_size / 2.0}]
set keepout [list [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}] \
                  [expr {round(($keepout_x + $keepout_size) * $dbu)}] [expr {round(($keepout_y + $keepout_size) * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# Rows under the keep-out are cut before the taps go in, which would otherwise land there; tapcell cuts
# rows only around macros.
lassign $keepout x0 y0 x1 y1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    lassign [$row getOrigin] origin_x origin_y
    set pitch [$row getSpacing]
    set pieces [list [list 0 [expr {($x0 - $origin_x) / $pitch}]] \
                     [list [expr {($x1 - $origin_x + $pitch - 1) / $pitch}] [$row getSiteCount]]]
    set name [$row getName]
    set site_master [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    foreach piece $pieces side {west east} {
        lassign $piece first last
        if {$last > $first} {
            odb::dbRow_create $block ${name}_$side $site_master [expr {$origin_x + $first * $pitch}] $origin_y \
                $orient HORIZONTAL [expr {$last - $first}] $pitch
        }
    }
}
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

proc soft_blockage {x0 y0 x1 y1 density} {
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $::dbu)}}]
    set blockage [odb::dbBlockage_create $::block {*}$box]
    $blockage setSoft
    $blockage setMaxDensity $density
}

# Global placement keeps the strips in front of the macro pins and the centre channel half empty, so that
# the hold buffers of the macro inputs can be placed there later. The detailed placer ignores soft blockages.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set x0 [um [[$inst getBBox] xMin]]
    set x1 [um [[$inst getBBox] xMax]]
    set y0 [um [[$inst getBBox] yMin]]
    set y1 [um [[$inst getBBox] yMax]]
    if {[$inst getOrient] eq "R0"} {
        soft_blockage [expr {$x0 - $pin_side_channel}] $y0 $x0 $y1 $hold_channel_density
    } else {
        soft_blockage $x1 $y0 [expr {$x1 + $pin_side_channel}] $y1 $hold_channel_density
    }
}
soft_blockage [expr {$middle_x - $centre_channel / 2.0}] $core_bottom [expr {$middle_x + $centre_channel / 2.0}] $core_top $hold_channel_density

# east strip kept at low density for the issue ports' later move to the east edge
soft_blockage [expr {$die_width - $core_margin - $east_strip}] $core_bottom [expr {$die_width - $core_margin}] $core_top $east_strip_density

# The south-west corner, between half 0's issue-group logic and the die's corner, is held below the logic's
# density: global routing of signoff-14 and signoff-15 left 85% of its overflow there, where cells filled 87%.
soft_blockage $core_margin $core_bottom [expr {$core_margin + $corner_relief_width}] [expr {$core_bottom + $corner_relief_height}] $corner_relief_density

# pins
proc port_names {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}
# a port's pins in field order, each bus in index order
proc field_order {port fields} {
    set names {}
    foreach field $fields {
        lappend names {*}[port_names ${port}_$field] {*}[port_names "${port}_$field\\\[*"]
    }
    return $names
}
set result_fields {valid ready warp op barrier mask next_pc target_pc}
set issue_fields {valid ready pc warp_a warp_b pair retire lane_valid lane_src}
set spill_fields {valid ready warp barrier mask}
set ring_fields {valid data}

set west_end [expr {$middle_x - 2.0}]
set east_start [expr {$middle_x + 2.0}]
set edge_start [expr {$core_margin + 2.0}]
set edge_end [expr {$die_width - $core_margin - $east_strip}]
set_io_pin_constraint -pin_names clk -region top:[expr {$middle_x - 0.5}]-[expr {$middle_x + 0.5}]
# Each half's cr pins stand over its head file, just outside the outer macro column, so that the port's nets drop
# into the logic. Left to choose over the whole half of the edge, the pin placer put cr1 over half 1's macro columns
# (x of 135 to 145 um), and the nets then ran along the 8 um between the macros' tops and the core's edge: that is
# where global routing overflowed and detailed routing left 54 of its 74 markers, at half 1's top split-stack macro
# (the clean build of 283da2b, run signoff-9).
set cr0_east [expr {$outer_pin_x - $pin_side_channel}]
set cr1_west [expr {2 * $middle_x - $outer_pin_x + $pin_side_channel}]
set_io_pin_constraint -pin_names [field_order cr0 $result_fields] -region top:[expr {$cr0_east - $cr_pin_span}]-$cr0_east -group -order
set_io_pin_constraint -pin_names [field_order cr1 $result_fields] -region top:$cr1_west-[expr {$cr1_west + $cr_pin_span}] -group -order
set_io_pin_constraint -pin_names [field_order ig0 $issue_fields] -region bottom:$edge_start-$west_end -group -order
set_io_pin_constraint -pin_names [field_order ig1 $issue_fields] -region bottom:$east_start-$edge_end -group -order
set_io_pin_constraint -pin_names [concat [port_names spill_*] [port_names ring_*] [port_names scan_*] rst_n] -region left:*
foreach port {spill_out spill_in} {
    set_io_pin_constraint -pin_names [field_order $port $spill_fields] -group -order
}
foreach port {ring_in ring_out} {
    set_io_pin_constraint -pin_names [field_order $port $ring_fields] -group -order
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks \
    -exclude right:*

save_stage floorplan
