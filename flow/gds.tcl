source [file join [file dirname [info script]] open.tcl]

read_db [file join $out route.odb]
write_def [file join $out route.def]
