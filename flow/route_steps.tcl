# Detailed routing of the changed nets of a routed design, pass by pass. In the route stage of the build of 7fef7dd
# the router took signal 11 as this started (detailed_route -single_step_dr), in three sessions, so the route stage
# runs the router's own schedule again; only the ECO's routing of a few changed nets calls it.
#
# On a database that is already routed, the router's own schedule makes its first three passes incremental: each
# builds every clip of the die again and routes only the nets without wires. In the build of f4224b7 each of them took
# about 25 minutes on eight threads for the ten delay cells' nets, and the second and third left the markers almost
# as they were (363, 335, 333). Here the first pass is that incremental pass (the schedule's pass 0, ripup mode 3),
# and every later pass repairs markers only (ripup mode 0, the schedule's passes 3 to 16), so that a clip without a
# marker is not routed again. The passes are given to the router one at a time (detailed_route -single_step_dr and
# drt::detailed_route_step_drt, whose arguments are the clip size, its offset, the maze iterations, the DRC, marker
# and fixed-shape costs, the marker decay, the ripup mode and whether guides are followed).
proc route_changed_nets {drc_file} {
    set shape_cost 8
    set marker_cost 32
    set schedule [list [list 7 0 3 $shape_cost 0 $shape_cost 0.95 3 1]]
    foreach offset {0 -1 -2 -3 -4 -5 -6} {
        lappend schedule [list 7 $offset 8 $shape_cost $marker_cost [expr {2 * $shape_cost}] 0.95 0 0]
    }
    foreach offset {0 -1 -2 -3 -4 -5 -6} {
        set fixed [expr {$offset > -5 ? 3 * $shape_cost : 4 * $shape_cost}]
        lappend schedule [list 7 $offset 8 [expr {2 * $shape_cost}] $marker_cost $fixed 0.95 0 0]
    }
    detailed_route -output_drc $drc_file -verbose 1 -single_step_dr
    set pass 0
    foreach step $schedule {
        puts "route: pass [incr pass] of [llength $schedule]: $step"
        drt::detailed_route_step_drt {*}$step
    }
    drt::step_end
}
