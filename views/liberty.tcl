# The kit's clock gate conditions its falling arc on (ENA) + (!ENA * SE). Shift mode holds SE at 1, which disables the
# gate's default arc, and OpenSTA then passes no rising edge, so every register behind a head's gate would go untimed.
# Run-time copies of the Liberty files without that condition time them.
proc timing_libs {corner folder} {
    file mkdir $folder
    set files {}
    foreach lib [concat [cell_libs $corner $::cell_vts] $::macro_libs] {
        if {[file extension $lib] eq ".lib"} {
            set channel [open $lib]
            set text [read $channel]
            close $channel
            set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
            if {[regsub -all $pattern $text {\1} text]} {
                set lib [file join $folder [file tail $lib]]
                set channel [open $lib w]
                puts -nonewline $channel $text
                close $channel
            }
        }
        lappend files $lib
    }
    return $files
}
