set constraints [file dirname [info script]]
source $constraints/clocks_shift.sdc

# scan_en is left free, so that its tree to every scan enable and clock-gate test enable is timed with the budget
# of scan.sdc, and the functional paths at 10 ns as well
source $constraints/environment.sdc
source /opt/signoff/sdc.tcl
source $constraints/ports_control_result.sdc
source $constraints/ports_issue_group.sdc
source $constraints/ports_spill.sdc
source $constraints/ports_ring.sdc
source $constraints/scan.sdc
source $constraints/resets.sdc
source $constraints/crossings.sdc
