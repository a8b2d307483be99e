# Probe, not part of the build: the spread of the clock's arrival at the flops of the tree stage's database, split
# into the register tree and the clock gates' branches, and the launch and capture arrivals of the worst setup
# paths at SS. It reads cts.odb from FLOW_BUILD and writes nothing.
source [file join [file dirname [info script]] .. open.tcl]
source [file join [file dirname [info script]] .. gate_balance.tcl]
set ::clock_tree_built 1
open_stage cts "" {slow}
estimate_parasitics -placement
set block [ord::get_db_block]
set tree {}
set gated {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set arrival [gb_pin_arrival $inst CLK]
    if {[gb_ungated $net]} { lappend tree $arrival } else { lappend gated $arrival }
}
proc spread {label values} {
    set values [lsort -real $values]
    set n [llength $values]
    puts [format "probe: %s: %d flops, min %.1f, 5%% %.1f, median %.1f, mean %.1f, 95%% %.1f, max %.1f ps" $label $n \
        [lindex $values 0] [lindex $values [expr {$n / 20}]] [lindex $values [expr {$n / 2}]] [gb_mean $values] \
        [lindex $values [expr {$n * 19 / 20}]] [lindex $values end]]
}
spread "register tree" $tree
spread "clock gates' branches" $gated
spread "all" [concat $tree $gated]
foreach path [find_timing_paths -path_delay max -group_path_count 60 -endpoint_path_count 1 -scene slow] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set capture [get_property $end arrival_max_rise]
    puts [format "probe: path %.1f ps: %s -> %s" $slack [get_full_name $start] [get_full_name $end]]
}
