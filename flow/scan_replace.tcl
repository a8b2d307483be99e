# scan_replace fails on ASAP7, so each flop is exchanged for its scan twin here, with SE on scan_en.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive vt]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
            error "scan: $master_name ([$inst getName]) has no scan twin"
        }
        continue
    }
    set scan_master [[ord::get_db] findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan: SDF${edge}${drive}_ASAP7_75t_$vt is not loaded"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr replaced
}
puts "scan: $replaced flops replaced by scan flops"
