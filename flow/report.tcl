source [file join [file dirname [info script]] open.tcl]

# each stage is reported from its saved database in a session of its own
set stage $::env(REPORT_STAGE)
if {$stage in {cts global_route detail_route route}} {
    set ::clock_tree_built 1
}
open_stage $stage
if {$stage in {detail_route route}} {
    # routed: the parasitics extracted from the wires, as sign-off extracts them
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef [file join $out $stage.spef]
    foreach corner {slow fast} {
        read_spef -corner $corner [file join $out $stage.spef]
    }
} else {
    estimate_parasitics -placement
}
read_budgets

proc ps {value} {
    return [format %.1f $value]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set logic 0
set flops 0
set buffers 0
set ties 0
set cell_area 0.0
set tap_area 0.0
set fill_area 0.0
set slvt 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set master_name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* $master_name]} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[regexp {^(FILLER|DECAP)} $master_name]} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^(BUF|HB)} $master_name]} {
            incr buffers
        } elseif {[string match TIE* $master_name]} {
            incr ties
        } else {
            incr logic
        }
        if {[string match SDF* $master_name]} {
            incr flops
        }
        if {[string match *_SL $master_name]} {
            incr slvt
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set channel [open [file join $out $stage.rpt] w]
puts $channel "stage $stage"
puts $channel "setup_wns_slow_ps [ps [worst_slack -max -scene slow]]"
puts $channel "setup_tns_slow_ps [ps [total_negative_slack -max -scene slow]]"
puts $channel "hold_wns_fast_ps [ps [worst_slack -min -scene fast]]"
puts $channel "hold_tns_fast_ps [ps [total_negative_slack -min -scene fast]]"

# the functional mode as signed off, with scan_en held low
set_case_analysis 0 [get_ports scan_en]
puts $channel "func_setup_wns_slow_ps [ps [worst_slack -max -scene slow]]"
puts $channel "func_setup_tns_slow_ps [ps [total_negative_slack -max -scene slow]]"
puts $channel "func_hold_wns_fast_ps [ps [worst_slack -min -scene fast]]"
puts $channel "slew_violations [sta::max_slew_violation_count]"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -format full_clock_expanded > [file join $out $stage.func_setup.rpt]
unset_case_analysis [get_ports scan_en]

puts $channel "cells $cells"
puts $channel "logic_cells $logic"
puts $channel "buffer_cells $buffers"
puts $channel "tie_cells $ties"
puts $channel "flops $flops"
puts $channel "slvt_cells $slvt"
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "macro_area_um2 %.1f" $macro_area]
puts $channel [format "core_area_um2 %.1f" $core_area]
puts $channel [format "utilisation_pct %.1f" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# ten worst setup paths at SS, one endpoint each: slack, start point, end point
set rank 0
foreach path_end [lrange [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack] 0 9] {
    puts $channel [format "setup_path_%d_slow_ps %s %s %s" [incr rank] [ps [get_property $path_end slack]] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
if {$rank != 10} {
    error "report: found $rank setup paths at SS, not ten"
}
close $channel
puts [exec cat [file join $out $stage.rpt]]

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -format full_clock_expanded > [file join $out $stage.setup.rpt]
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded > [file join $out $stage.hold.rpt]

