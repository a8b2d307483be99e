source [file join [file dirname [info script]] open.tcl]

open_stage global_place

repair_tie_fanout -separation 2 [lindex [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]] 0]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
# Repair works on the worst path first and stops after a bounded number of moves, which keeps the stage
# to a quarter hour while the critical paths need RTL changes.
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_iterations $place_repair_moves
detailed_placement
check_placement -verbose
check_constraints

save_stage place
