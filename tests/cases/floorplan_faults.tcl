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

# eight buffers spliced in series in front of one enable pin of the scan enable tree
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    $net setDoNotTouch 0
    $enable disconnect
    for {set stage 0} {$stage < 8} {incr stage} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_enable_fault_$stage]
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block scan_enable_fault_$stage]
        [$buffer findITerm Y] connect $net
    }
    $enable connect $net
    break
}

# the M6 supply straps over one macro removed
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set box [$inst getBBox]
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M6"} continue
                if {[$sbox xMax] <= [$box xMin] || [$sbox xMin] >= [$box xMax] || [$sbox yMax] <= [$box yMin] || [$sbox yMin] >= [$box yMax]} continue
                odb::dbSBox_destroy $sbox
            }
        }
    }
    break
}

write_db build/flow/faults.odb
