# The swap stage's guard must pass a threshold-voltage swap and stop on a resized cell and on a moved one.
source [file join [pwd] flow open.tcl]
read_db $::env(SWAP_FAULT_DB)
source [file join $flow_dir swap_guard.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

proc first_of {master} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            return $inst
        }
    }
    error "swap guard test: no $master in the database"
}

set failures 0
# a swap to the SLVT flavour of the same cell passes
record_cells
set inst [first_of INVx1_ASAP7_75t_L]
$inst swapMaster [$db findMaster INVx1_ASAP7_75t_SL]
if {[catch {check_swaps} swapped] || $swapped != 1} {
    puts "swap guard test: a threshold-voltage swap was stopped: $swapped"
    incr failures
}

# a larger cell of the same function is stopped
record_cells
set inst [first_of INVx1_ASAP7_75t_L]
$inst swapMaster [$db findMaster INVx3_ASAP7_75t_L]
if {![catch {check_swaps} message]} {
    puts "swap guard test: a resized cell passed"
    incr failures
} else {
    puts "swap guard test: stopped as it must: $message"
}

# a cell moved by one site is stopped
record_cells
set inst [first_of BUFx2_ASAP7_75t_L]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
if {![catch {check_swaps} message]} {
    puts "swap guard test: a moved cell passed"
    incr failures
} else {
    puts "swap guard test: stopped as it must: $message"
}

if {$failures} {
    error "swap guard test: $failures of 3 cases went wrong"
}
puts "swap guard test: PASS"
