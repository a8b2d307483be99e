read_db $::env(SCAN_DB)

# cells without signal pins (taps, fillers) have no functional model
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lsearch -all -inline -not [lmap term [$master getMTerms] {$term getSigType}] {[PG]*}]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
