# Probe, not part of the build: rounds of batch sizing (flow/size_up.tcl) on the tree stage's database, with
# PROBE_SLEW (ps) as the slew limit. It reads cts.odb from FLOW_BUILD with the slow corner only, legalises and
# reports setup; it writes no database. Run record sizing-1.
source [file join [file dirname [info script]] .. open.tcl]
source [file join [file dirname [info script]] .. size_up.tcl]

set ::clock_tree_built 1
open_stage cts "" {slow}
estimate_parasitics -placement
puts [format "probe: tree stage: setup %.1f ps (TNS %.1f ps) at SS" [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
for {set round 0} {$round < $::env(PROBE_ROUNDS)} {incr round} {
    size_up $::env(PROBE_SLEW)
    estimate_parasitics -placement
    puts [format "probe: round: setup %.1f ps at SS" [worst_slack -max -scene slow]]
}
detailed_placement
estimate_parasitics -placement
set sl 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DECAP|FILL)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr sl
    }
}
puts [format "probe: legalised: setup %.1f ps (TNS %.1f ps) at SS, %d of %d standard cells SL" \
    [worst_slack -max -scene slow] [total_negative_slack -max -scene slow] $sl $cells]
report_checks -path_delay max -scene slow -fields {slew cap fanout} -digits 1
