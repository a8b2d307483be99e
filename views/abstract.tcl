source [file join [file dirname [file dirname [file normalize [info script]]]] flow open.tcl]
set_thread_count 4

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# The keep-out's routing obstructions keep the block's own router off M1 to M4 there. The abstract must show that area
# open for the sensor that the multiprocessor places in it, so they are removed in this session, which saves nothing.
set keepout {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set keepout [$blockage getBBox]
    }
}
if {$keepout eq ""} {
    error "views: no keep-out blockage in $::env(VIEWS_DB)"
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= [$keepout xMin] && [$box yMin] >= [$keepout yMin] && [$box xMax] <= [$keepout xMax] \
            && [$box yMax] <= [$keepout yMax]} {
        odb::dbObstruction_destroy $obstruction
    }
}
set lef [file join $out rcu.lef]
write_abstract_lef $lef

# The cells' threshold-voltage implants come out as obstructions too, 140,000 rectangles that no router reads,
# so only routing and cut layers are kept.
set kept {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend kept [$layer getName]
    }
}
set channel [open $lef]
set lines [split [read $channel] "\n"]
close $channel
set channel [open $lef w]
set obstructions 0
set keep 1
foreach line $lines {
    if {[string trim $line] eq "OBS"} {
        set obstructions 1
    } elseif {$obstructions && [regexp {^\s*LAYER (\S+) ;} $line -> name]} {
        set keep [expr {$name in $kept}]
    } elseif {$obstructions && [string trim $line] eq "END"} {
        set obstructions 0
        set keep 1
    }
    if {$keep} {
        puts $channel $line
    }
}
close $channel

# netlists with and without the taps, which have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lsearch -all -inline -not [lmap term [$master getMTerms] {$term getSigType}] {[PG]*}]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical [file join $out rcu.v]
write_verilog -include_pwr_gnd [file join $out rcu_physical.v]
