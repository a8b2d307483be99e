read_db $::env(ECO_DB)
set block [ord::get_db_block]
set site_width 54

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# one logic cell in twenty moved a site east, which with the ECO's own moves passes the 4% limit
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [drives_clock $inst]} continue
    if {[incr count] % 20 == 0} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $site_width}] $y
    }
}
puts "faults: [expr {$count / 20}] cells moved a site east"

# a clock buffer of the tree moved a site east
set buffer [$block findInst clkbuf_regs_0_clk]
if {$buffer eq "NULL"} {
    error "faults: no clock buffer clkbuf_regs_0_clk"
}
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + $site_width}] $y

# two neighbouring issue-group pins swapped
set first [lindex [[lindex [[$block findBTerm {ig0_pc[0]}] getBPins] 0] getBoxes] 0]
set second [lindex [[lindex [[$block findBTerm {ig0_pc[1]}] getBPins] 0] getBoxes] 0]
set first_box [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]]
set second_box [list [$second xMin] [$second yMin] [$second xMax] [$second yMax]]
set layer [$first getTechLayer]
foreach name {ig0_pc[0] ig0_pc[1]} box [list $second_box $first_box] {
    set bterm [$block findBTerm $name]
    odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer {*}$box
    $pin setPlacementStatus PLACED
}

write_db $::env(ECO_FAULTS)
