source [file join [file dirname [file dirname [file normalize [info script]]]] flow open.tcl]
set_thread_count 4

read_db $::env(VIEWS_DB)
read_timing {slow}
source $rc_script
estimate_parasitics -placement -spef_file [file join $out rcu_SS.spef]
