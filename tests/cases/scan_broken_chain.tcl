read_db $::env(SCAN_FAULT_BASE)
set block [ord::get_db_block]

proc scan_source {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[$driver getMTerm] getName] eq "QN"
                && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
            return [$driver getInst]
        }
    }
    return ""
}

# skip one flop: its successor takes the scan output of the flop before it
set broken ""
foreach flop [$block getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]]} continue
    set skipped [scan_source [$flop findITerm SI]]
    if {$skipped eq ""} continue
    set previous [scan_source [$skipped findITerm SI]]
    if {$previous eq ""} continue

    set si [$flop findITerm SI]
    $si disconnect
    $si connect [[$previous findITerm QN] getNet]
    set broken [$skipped getName]
    puts "scan fault: [$flop getName] SI now from [$previous getName], $broken left out"
    break
}
if {$broken eq ""} {
    error "scan fault: no three flops in a row on a chain"
}

# a flop that no longer shifts: its scan enable is left open, so it captures its functional input
set skipped_chain_neighbours [list $broken [$flop getName] [$previous getName]]
foreach other [lreverse [$block getInsts]] {
    if {![string match SDFH* [[$other getMaster] getName]]} continue
    if {[$other getName] in $skipped_chain_neighbours} continue
    # the scan-enable tree's nets are dont_touch
    set enable [$other findITerm SE]
    [$enable getNet] setDoNotTouch 0
    $enable disconnect
    puts "scan fault: [$other getName] has no scan enable"
    break
}

write_db $::env(SCAN_FAULT_DB)
