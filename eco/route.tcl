source [file join [file dirname [file dirname [file normalize [info script]]]] flow open.tcl]
source [file join $repo_dir eco settings.tcl]

# Detailed routing of the nets that the ECO session (eco/eco.tcl) changed, from its placed and filled database.
# As in the flow's route stage (flow/hold_route.tcl), the router can stop at pin access (DRT-1231) on a pin of a net
# that was not touched. The session then ends on the error and lists the pin in eco_route_access.txt; eco/route.sh
# starts a new session, which takes the wires off those pins' nets as well before it routes, at most three times.
read_db [file join $out eco_place.odb]
set block [ord::get_db_block]

set access_file [file join $out eco_route_access.txt]
if {[file exists $access_file]} {
    set listing [open $access_file]
    foreach pin [split [read -nonewline $listing] "\n"] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: $pin, listed without an access point, has no net"
        }
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "eco: $pin had no access point in an earlier session; its net is routed again"
    }
    close $listing
}

# Every net routed again takes the flow's own detailed routing, on its thread count. A few changed nets take a first,
# incremental pass for the nets without wires, then passes that repair markers only (flow/route_steps.tcl).
source [file join $repo_dir flow route_steps.tcl]
utl::teeStringBegin
if {$eco_reroute eq "all"} {
    set_thread_count $route_threads
    set failed [catch {detailed_route -output_drc [file join $out eco_drc.rpt] -droute_end_iter $route_iterations -verbose 1} message]
} else {
    set_thread_count $eco_route_threads
    set failed [catch {route_changed_nets [file join $out eco_drc.rpt]} message]
}
set log [utl::teeStringEnd]
if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
        error "eco: detailed routing failed: $message"
    }
    set listing [open $access_file a]
    foreach {match pin} $pins {
        puts $listing $pin
        puts "eco: pin access: $pin has no access point"
    }
    close $listing
    error "eco: detailed routing stopped at pin access; a new session routes again"
}
save_stage eco
puts "eco: routed database written"
