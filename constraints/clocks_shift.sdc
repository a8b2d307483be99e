create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
# In shift both clocks follow the tester's cycle, against which scan_en is set. The virtual clock scan_cycle stands
# for that cycle, so that scan_en is timed to the chains of both clocks.
create_clock -name scan_cycle -period 10000
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk ring_clk}]
}
