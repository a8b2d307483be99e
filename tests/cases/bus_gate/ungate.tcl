# Each clock gate becomes the enable of the flip-flops behind it, so that one clock times the whole check. The
# gate's scan enable is left out, since the check holds scan_en low.
yosys -import

set list [file join [pwd] gates.txt]
tee -q -o $list select -list t:ICGx1_ASAP7_75t_R
set channel [open $list]
set gates [split [string trim [read $channel]] "\n"]
close $channel

foreach gate $gates {
    set cell [lindex [split $gate /] end]
    set instance [string range $cell 0 end-[string length .u_icg]]
    tee -q -o $list select -list c:$cell %co2:+\[GCLK,CLK\] t:\$dff %i
    set channel [open $list]
    set flops [split [string trim [read $channel]] "\n"]
    close $channel
    if {[llength $flops] == 0} {
        error "no flip-flop behind $cell"
    }
    foreach flop $flops {
        set flop [lindex [split $flop /] end]
        chtype -set \$dffe c:$flop
        setparam -set EN_POLARITY 1 c:$flop
        connect -port $flop EN $instance.enable
        connect -port $flop CLK $instance.clk
    }
    delete c:$cell
}

tee -q -o $list select -list t:ICGx1_ASAP7_75t_R
set channel [open $list]
set left [string trim [read $channel]]
close $channel
if {$left ne ""} {
    error "clock gates left: $left"
}
