source [file join [file dirname [info script]] open.tcl]

open_stage grid

global_placement -density $place_density
source [file join $flow_dir scan_stitch.tcl]
check_constraints

# legal positions, so that the floorplan check can judge this database too
detailed_placement

save_stage global_place
