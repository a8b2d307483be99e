source [file join [file dirname [info script]] open.tcl]

# Fill cells of the routed design, in a session that has not routed (see flow/hold_route.tcl): the database that
# the route stage's routing wrote, filled and saved as the route stage.
read_db [file join $out route_unfilled.odb]
filler_placement $fill_cells
check_placement -verbose
save_stage route
