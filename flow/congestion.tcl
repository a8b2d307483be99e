source [file join [file dirname [info script]] open.tcl]

open_stage place
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -verbose -congestion_report_file [file join $out place_congestion.rpt]
