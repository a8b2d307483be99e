set eco_threads 4
# Detailed routing of the changed nets: the routed base takes about 41 GB whatever the thread count (the flow's route
# stage on eight threads), and the router's first three passes visit the whole die, so it gets eight threads.
set eco_route_threads 8

# issue-group pins on the east edge, from the south end of the core's margin as the flow starts an edge
set east_pins_from 3.08
set pin_tracks 2
set pin_depth 84

# repair at the new budgets
set issue_setup_margin 20
# the flow's global routing raised the layers' capacitance 1.15 times to meet the extracted figures
set route_cap_scale 1.15

# Every signal net but the clock nets is routed again from new guides. In run eco-2 the changed nets, routed around the base's wires
# held in place, left 20,731 markers after the first pass and 15,776 after 60% of the second; the moved buses cross
# the die to the lowest 51 um of the east edge, where the held wires leave them no room.
set eco_reroute all
