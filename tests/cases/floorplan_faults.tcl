# the placed database to damage, by default the detailed-placed one
set base build/flow/place.odb
if {[info exists ::env(FAULT_BASE)]} {
    set base $::env(FAULT_BASE)
}
read_db $base
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a standard cell in the keep-out
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {round(40 * $dbu)}] [expr {[[$block getDieArea] yMax] / 2}]
        break
    }
}

# a macro turned so that its pins face away from its logic
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
        break
    }
}

# a broken scan chain
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

write_db build/flow/faults.odb
