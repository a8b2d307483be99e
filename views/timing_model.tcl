source [file join [file dirname [file dirname [file normalize [info script]]]] flow open.tcl]
source [file join $repo_dir views liberty.tcl]
set_thread_count $::env(VIEWS_THREADS)

set mode $::env(VIEWS_MODE)
set role $::env(VIEWS_CORNER)
set corner [dict get $corner_names $role]
set name rcu_${mode}_$corner

read_db $::env(VIEWS_DB)
define_corners $role
foreach lib [timing_libs $corner [file join $::env(VIEWS_WORK) liberty $mode $corner]] {
    read_liberty -corner $role $lib
}

# parasitics ahead of the constraints, so that the port budgets count from the clock arrival of this corner
read_spef -corner $role $::env(VIEWS_SPEF)

# write_timing_model counts a clock port's driving cell into every arc, so the mode's set_driving_cell calls are
# held back while the model is written, and applied afterwards for the SDC view.
rename ::set_driving_cell ::views_set_driving_cell
set driving_cells {}
proc ::set_driving_cell {args} {
    lappend ::driving_cells $args
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
if {![llength $driving_cells]} {
    error "views: $::env(VIEWS_SDC) sets no driving cell"
}

write_timing_model -scene $role -library_name $name -cell_name rcu [file join $out $name.lib]

if {[info exists ::env(VIEWS_WRITE_SDC)]} {
    foreach call $driving_cells {
        set_driving_cell {*}$call
    }
    write_sdc -no_timestamp -digits 4 $::env(VIEWS_WRITE_SDC)
}
