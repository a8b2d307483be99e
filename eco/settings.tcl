set eco_threads 4

# issue-group pins on the east edge, from the south end of the core's margin as the flow starts an edge
set east_pins_from 3.08
set pin_tracks 2
set pin_depth 84

# repair at the new budgets
set issue_setup_margin 20
# the flow's global routing raised the layers' capacitance 1.15 times to meet the extracted figures
set route_cap_scale 1.15
