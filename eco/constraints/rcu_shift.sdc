set constraints [file dirname [info script]]
set base_constraints [file join $constraints .. .. constraints]
source $base_constraints/clocks_shift.sdc

# scan_en is left free, so that its tree to every scan enable and clock-gate test enable is timed with the budget
# of scan.sdc, and the functional paths at 10 ns as well
source $base_constraints/environment.sdc
source /opt/signoff/sdc.tcl
source $constraints/ports_control_result.sdc
source $constraints/ports_issue_group.sdc
source $base_constraints/ports_spill.sdc
source $base_constraints/ports_ring.sdc
source $base_constraints/scan.sdc
source $base_constraints/resets.sdc
source $base_constraints/crossings.sdc
