set constraints [file dirname [info script]]
set base_constraints [file join $constraints .. .. constraints]
source $base_constraints/clocks_func.sdc

if {![info exists ::scan_en_free] || !$::scan_en_free} {
    # Functional mode holds scan_en low. The flow's own timing sets scan_en_free and leaves it open, so that repair also fixes hold on the shift paths.
    set_case_analysis 0 [get_ports scan_en]
}

source $base_constraints/environment.sdc
source /opt/signoff/sdc.tcl
source $constraints/ports_control_result.sdc
source $constraints/ports_issue_group.sdc
source $base_constraints/ports_spill.sdc
source $base_constraints/ports_ring.sdc
source $base_constraints/scan.sdc
source $base_constraints/resets.sdc
source $base_constraints/crossings.sdc
