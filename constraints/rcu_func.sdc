set constraints [file dirname [info script]]
source $constraints/clocks_func.sdc

if {![info exists ::scan_en_free] || !$::scan_en_free} {
    # Functional mode holds scan_en low. The flow's own timing sets scan_en_free and leaves it open, so that repair also fixes hold on the shift paths.
    set_case_analysis 0 [get_ports scan_en]
}

source $constraints/environment.sdc
source /opt/signoff/sdc.tcl
source $constraints/ports_control_result.sdc
source $constraints/ports_issue_group.sdc
source $constraints/ports_spill.sdc
source $constraints/ports_ring.sdc
source $constraints/scan.sdc
source $constraints/resets.sdc
source $constraints/crossings.sdc
