source [file join [file dirname [info script]] open.tcl]

set ::clock_tree_built 1
open_stage cts

set_global_routing_layer_adjustment $signal_layers 0.25
global_route -verbose -congestion_iterations 30 -congestion_report_file [file join $out route_congestion.rpt]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

detailed_route -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
    -output_drc [file join $out route_drc.rpt] -verbose 1

save_stage route
