set constraints [file dirname [info script]]
set base_constraints [file join $constraints .. .. constraints]
source $base_constraints/clocks_shift.sdc

# Shift mode holds scan_en high, so that only the chains and the clock-gate test enables are timed.
set_case_analysis 1 [get_ports scan_en]

source $base_constraints/environment.sdc
source /opt/signoff/sdc.tcl
source $constraints/ports_control_result.sdc
source $constraints/ports_issue_group.sdc
source $base_constraints/ports_spill.sdc
source $base_constraints/ports_ring.sdc
source $base_constraints/scan.sdc
source $base_constraints/resets.sdc
source $base_constraints/crossings.sdc
