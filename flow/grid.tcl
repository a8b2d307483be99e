source [file join [file dirname [info script]] open.tcl]

read_db [file join $out floorplan.odb]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Horizontal M6 stays free over the macros, where the issue outputs of half 0 cross the spine later:
# temporary M6 obstructions there keep pdngen's straps out and are removed once the grid is built.
set spine_obstructions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spine_obstructions [odb::dbObstruction_create $block [$tech findLayer M6] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The keep-out's M1 to M4 obstructions from the floorplan cut the rails and their vias in the same way.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $strap_pitch_m7 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch $mesh_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch $mesh_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 and V8 arrays break the deck's cut spacing, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins run along M4 across each macro and meet the M5 straps above it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

foreach obstruction $spine_obstructions {
    odb::dbObstruction_destroy $obstruction
}

# a supply net in pieces stops the flow
foreach net {VDD VSS} {
    utl::teeStringBegin
    check_power_grid -net $net
    if {![string match "*All shapes on net $net are connected*" [utl::teeStringEnd]]} {
        error "grid: $net is not in one piece"
    }
}

save_stage grid
