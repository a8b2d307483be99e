set constraints [file dirname [info script]]
source $constraints/clocks_shift.sdc

# Shift mode holds scan_en high, so that only the chains and the clock-gate test enables are timed.
set_case_analysis 1 [get_ports scan_en]

source $constraints/environment.sdc
source /opt/signoff/sdc.tcl
source $constraints/ports_control_result.sdc
source $constraints/ports_issue_group.sdc
source $constraints/ports_spill.sdc
source $constraints/ports_ring.sdc
source $constraints/scan.sdc
source $constraints/resets.sdc
source $constraints/crossings.sdc
