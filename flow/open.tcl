set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
foreach settings [lsort [glob [file join $flow_dir settings *.tcl]]] {
    source $settings
}
source $flow_dir/platform.tcl
set out $::env(FLOW_BUILD)
set_thread_count $threads

proc read_views {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
}

# cell Liberty first, so that the session keeps the kit's ps and fF
proc read_timing {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        set kit_corner [dict get $::corner_names $corner]
        foreach lib [concat [cell_libs $kit_corner $::cell_vts] $::macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

# A constraint that matches nothing stops the flow.
proc read_constraints {} {
    read_budgets
    source $::rc_script

    # M8 and M9 carry only the supply mesh, and the kit gives them no resistance, which the drop analysis needs.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# The port budgets count from the clock's mean arrival as the session times it when the SDC is read, so a
# session reads the SDC again once its parasitics are in place. Read ahead of the routed design's SPEF, they counted
# from an arrival 4.7 ps off sign-off's, and the flow found +3.1 ps on a scan_in hold path that sign-off found at -1.5.
proc read_budgets {} {
    # FLOW_SDC names another revision's constraints, relative to the repository. The base reads its own.
    set sdc [file join $::repo_dir constraints rcu_func.sdc]
    if {[info exists ::env(FLOW_SDC)]} {
        set sdc [file join $::repo_dir $::env(FLOW_SDC)]
    }
    set ::scan_en_free 1
    utl::teeStringBegin
    read_sdc $sdc
    foreach line [split [utl::teeStringEnd] "\n"] {
        if {[regexp {^\[WARNING STA-[0-9]+\] .* not found} $line]} {
            error "constraints: $line"
        }
    }

    # scan_en is left free here, so that hold is repaired on the shift paths too. It is held low in function and
    # changes only in scan test, where clk runs at the 10 ns of mode shift, which times it at sign-off. Six
    # functional periods less its functional budget (5973 ps) are shorter than the shift period less its shift
    # budget (6000 ps), so this setup check is the stricter of the two.
    set_multicycle_path -setup 6 -from [get_ports scan_en] -to [get_clocks clk]
    # scan_en's hold stays at the launch edge, as in mode shift
    set_multicycle_path -hold 5 -from [get_ports scan_en] -to [get_clocks clk]
    # scan_en also reaches chain 8 on ring_clk, which the 1 ns bound between the clocks would time from clk's input
    # delay. Mode shift times it there against the shift cycle, so the flow leaves its setup to ring_clk out.
    set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# An unconstrained endpoint stops the flow. check_setup counts the reset synchronisers' first stages as
# unconstrained, since their only timing is the set_max_delay from the reset pins, so those are let through.
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    set report [utl::teeStringEnd]
    set problems {}
    foreach line [split $report "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "Warning: There are *" $line] || [reset_pin_load $line]} continue
        lappend problems $line
    }
    if {[llength $problems]} {
        error "constraints: check_setup reports [join $problems {, }]"
    }
}

proc reset_pin_load {pin} {
    set inst [[ord::get_db_block] findInst [string range $pin 0 [string last / $pin]-1]]
    if {$inst eq "NULL"} {
        return 0
    }
    set net [[$inst findITerm [string range $pin [string last / $pin]+1 end]] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] in {rst_n ring_rst_n}}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# A routed stage reads its extracted parasitics ahead of the constraints.
proc open_stage {name {spef ""} {corners {slow fast}}} {
    read_db [file join $::out $name.odb]
    read_timing $corners
    if {$spef ne ""} {
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    }
    read_constraints
    set_dont_use $::impl_dont_use
    set_placement_padding -masters $::padded_masters -right $::padded_sites

    # A fanout limit for the flow alone makes repair build trees for scan_en, the resets and the selects.
    set_max_fanout $::max_fanout [current_design]
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Cells added by repair need their supply pins on the grid; once the grid exists, an unconnected supply
# stops the flow.
proc save_stage {name} {
    set block [ord::get_db_block]
    if {[$block findNet VDD] eq "NULL"} {
        write_db [file join $::out $name.odb]
        return
    }
    global_connect
    set insts [llength [$block getInsts]]
    foreach net {VDD VSS} {
        set pins [llength [[$block findNet $net] getITerms]]
        if {$pins < $insts} {
            error "$name: [expr {$insts - $pins}] instances have no pin on $net"
        }
    }
    write_db [file join $::out $name.odb]
}
