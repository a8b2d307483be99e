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

# One logic cell in twenty moved a site east, which with the ECO's own moves passes the 4% limit. Beside one in
# two hundred, a delay cell named as the hold stage names its own, which the check must count as added.
set delay_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
set count 0
set delay_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [drives_clock $inst]} continue
    incr count
    lassign [$inst getLocation] x y
    if {$count % 20 == 0} {
        $inst setLocation [expr {$x + $site_width}] $y
    }
    if {$count % 200 == 0} {
        set delay [odb::dbInst_create $block $delay_master eco_hold_planted_[incr delay_cells]]
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
    }
}
puts "faults: [expr {$count / 20}] cells moved a site east"
puts "faults: $delay_cells delay cells added"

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
