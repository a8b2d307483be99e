source [file join [file dirname [info script]] open.tcl]

set ::clock_tree_built 1
open_stage cts

set_global_routing_layer_adjustment $signal_layers 0.25
global_route -verbose -congestion_iterations 30 -congestion_report_file [file join $out global_route_congestion.rpt]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Fill and decaps go in before detailed routing, since decaps added after it can break spacing to the wires.
filler_placement $fill_cells
check_placement -verbose

save_stage global_route
