set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)

if {$side in {block derated sdc}} {
    set repo_dir [file dirname [file dirname [file normalize [info script]]]]
    source [file join $repo_dir flow platform.tcl]
    source [file join $repo_dir views liberty.tcl]
    foreach lib [timing_libs $corner [file join $work liberty ${side}_${mode}_$corner]] {
        read_liberty $lib
    }
    read_verilog [file join $views rcu.v]
    link_design rcu
}

# the mode's SDC as handed off, read alone
if {$side eq "sdc"} {
    read_sdc [file join $views rcu_$mode.sdc]
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    puts "timing: done"
    exit
}

if {$side in {block derated}} {
    read_spef [file join $views rcu_$corner.spef]
} else {
    read_liberty [file join $views rcu_${mode}_$corner.lib]
    read_verilog [file join $work rcu_model.v]
    link_design rcu_model
}
read_sdc [file join $work ${mode}_$side.sdc]

# drivers without parasitics must have no load, as the unused bits of the macros' read ports
if {$side eq "block"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set unannotated 0
    set loaded {}
    foreach line [lrange [split $report "\n"] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        incr unannotated
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ne "" && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
            lappend loaded $name
        }
    }
    puts "annotation $unannotated [llength $loaded] [join [lrange $loaded 0 4] ,]"
}

foreach port [get_ports *] {
    puts "slack [get_full_name $port] [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
}
puts "timing: done"
