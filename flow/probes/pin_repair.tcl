# Probe, not part of the build: setup repair of single endpoints (rsz::repair_setup_pin) on a stage's database with
# the clock propagated, for the PROBE_ENDPOINTS worst endpoints of the slow corner in turn, then hold repair as the
# tree stage makes it and legalisation. It reads PROBE_STAGE.odb (default cts) from FLOW_BUILD, reports setup and
# hold with the time each step took, and writes no database.
source [file join [file dirname [info script]] .. open.tcl]
set ::clock_tree_built 1
set stage [expr {[info exists ::env(PROBE_STAGE)] ? $::env(PROBE_STAGE) : "cts"}]
open_stage $stage
estimate_parasitics -placement
proc figures {label} {
    puts [format "probe: %s: setup %.1f ps (TNS %.1f ns) at SS, hold %.1f ps at FF" $label \
        [worst_slack -max -scene slow] [expr {[total_negative_slack -max -scene slow] / 1000.0}] \
        [worst_slack -min -scene fast]]
}
figures "$stage stage"
unset_dont_use $::hold_cells
set report [with_output_to_variable text {
    report_checks -path_delay max -scene slow -group_path_count $::env(PROBE_ENDPOINTS) -endpoint_path_count 1 -format end
}]
set endpoints {}
foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s.*\s(-[0-9.]+)\s*\(VIOLATED\)} $line -> pin slack]} {
        lappend endpoints $pin
    }
}
puts "probe: [llength $endpoints] violating endpoints taken in turn"
if {![llength $endpoints]} {
    error "probe: no endpoint read from the report"
}
set start [clock seconds]
set done 0
foreach pin $endpoints {
    rsz::repair_setup_pin [get_pins $pin]
    incr done
    if {$done % 25 == 0} {
        figures "$done endpoints, [expr {[clock seconds] - $start}] s"
    }
}
figures "pin repair, [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -hold -setup_margin $::tree_setup_margin -hold_margin $::hold_margin
figures "hold repair, [expr {[clock seconds] - $start}] s"
detailed_placement
estimate_parasitics -placement
figures "legalised"
report_checks -path_delay max -scene slow -group_path_count 10 -endpoint_path_count 1 -format end
