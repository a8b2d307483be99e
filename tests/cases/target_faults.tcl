# the database to damage and its damaged copy, by default the clock-tree stage
set base build/flow/cts.odb
if {[info exists ::env(FAULT_BASE)]} {
    set base $::env(FAULT_BASE)
}
set faulty build/targets/faults.odb
if {[info exists ::env(FAULT_OUT)]} {
    set faulty $::env(FAULT_OUT)
}
read_db $base
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set middle_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "no master $name"
    }
    return $found
}

# logic added beyond the routable utilisation, which also raises the cell count
set added [master SDFHx4_ASAP7_75t_L]
for {set i 0} {$i < 30000} {incr i} {
    odb::dbInst_create $block $added added_$i
}

# combinational cells turned SLVT
read_lef [file join $platform_dir lef asap7sc7p5t_28_SL_1x_220121a.lef]
set turned 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name] || [regexp {^(BUF|HB|INV|CKINV|ICG|SDF|DFF|TIE|TAP|DECAP|FILL)} $name]} {
        continue
    }
    set slvt [[ord::get_db] findMaster [string range $name 0 end-1]SL]
    if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
        incr turned
    }
}
puts "faults: $turned cells turned SLVT"

# a buffer and an M4 wire in the keep-out
# The wire's ends lie outside the keep-out, so only the segment between them crosses it.
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {round(40 * $dbu)}] $middle_y
        break
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
        set encoder [odb::dbWireEncoder]
        if {[$net getWire] eq "NULL"} {
            $encoder begin [odb::dbWire_create $net]
        } else {
            $encoder append [$net getWire]
        }
        $encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
        $encoder addPoint [expr {30 * $dbu}] [expr {$middle_y + 2 * $dbu}]
        $encoder addPoint [expr {50 * $dbu}] [expr {$middle_y + 2 * $dbu}]
        $encoder end
        puts "faults: M4 wire of [$net getName] across the keep-out"
        break
    }
}

# two bits of ig0_pc exchanged
set low [$block findBTerm {ig0_pc[3]}]
set high [$block findBTerm {ig0_pc[10]}]
$low rename swapped_pc
$high rename {ig0_pc[3]}
$low rename {ig0_pc[10]}

# a chain of delay cells in front of one clk register
set delay [master HB4xp67_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![string match u_half0.* [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < 8} {incr i} {
        set cell [odb::dbInst_create $block $delay late_clock_$i]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block late_clock_$i]
        [$cell findITerm Y] connect $net
    }
    $clock_pin disconnect
    $clock_pin connect $net
    puts "faults: clock of [$inst getName] delayed by eight delay cells"
    break
}

write_db $faulty
