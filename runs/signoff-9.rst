Whole build of the base with C1 restructured, stopped after detailed routing
===========================================================================

A clean clone of main at c0f896e (RTL of 65ba743, C1 restructured; flow of 7fef7dd with the size stage and the route
stage's allocator) with an empty build folder ran ``make signoff``. Commits that changed no stage input were pulled
into the clone as the build went on (aadb8cf, the planned size in the target check).

Synthesis to the tree (c0f896e)
-------------------------------

Synthesis and placement gave place-13's figures again: 126,801 cells in the flat netlist, 126,775 logic cells placed,
setup -19.5 ps at SS (ideal clock), hold -14.3 ps at FF. The swaps at placement took setup to +94.4 ps with 17.0% of
the standard cells SL (23,590 swapped), against 22.5% for the RTL of 9cbef51 (cts-10)::

    place swap: setup -19.5 ps at SS before the swaps, ideal clock
    place swap: 56897 L cells below 100 ps, the worst 21452 swapped to SL; setup 30.4 ps
    place swap: 2138 L cells below 100 ps, the worst 2138 swapped to SL; setup 94.4 ps
    place swap: 26033 of 152788 standard cells are SL (17.0%)

After the tree (report of the stage, SS, propagated clock, wires estimated from placement)::

    setup_wns_slow_ps -74.0      setup_tns_slow_ps -27867.1
    hold_wns_fast_ps -0.9        2,267 hold buffers inserted
    slew_violations 16

The tree costs 168 ps of setup against the ideal clock, in two places:

- ``ig0_ready`` to the output register of half 0 (``ig0_lane_src[110]``, -74.0 ps, and six more of the ten worst).
  Hold repair put an HB4xp67 (95 ps) at the port's buffer, ahead of the whole fanout, and the fanout runs through an
  NOR2x1 at 191 ps of slew into a chain of four BUFx2. The port's budget counts from the mean arrival (373 ps) and
  the output register is clocked at 326 ps.
- C1's and the side port's paths into the heads (``half_in_warp[6]`` to ``u_half1.head_level_mask[856]``, -59.6
  ps; ``u_half0.c1_exit`` to ``u_half0.head_second_pc[315]``, -58.9 ps). The launching flops sit on the register
  tree's leaves at 384 ps, and the heads' flops behind their clock gates at 292 ps: the tree builder hangs each gate
  on a short tree of its own.

The clock's arrival at the flops, read on the tree stage's database (flow/probes/skew.tcl)::

    register tree           8,889 flops: min 356.7, 5% 361.8, median 380.5, mean 381.0, 95% 407.2, max 421.6 ps
    clock gates' branches  11,325 flops: 5% 337.7, median 370.3, mean 369.4, 95% 403.0, max 418.9 ps

so the gates' branches are not early as a whole: the head flop of the second path (292 ps) lies in the earliest few
percent of its gate's branch. A probe that puts a buffer in front of each clock gate whose flops lie more than 15 ps
before the register tree's mean, fed from the register tree's net that brings them nearest it
(flow/probes/gate_balance.tcl with flow/gate_balance.tcl), gave 23 of the 48 gates a buffer and took the total
negative slack from -27.8 to -17.7 ns, but left the worst slack at -72.0 ps and took hold at FF from -0.9 to -15.9
ps ahead of repair. It is not part of the flow.

A probe of setup repair on this database with the clock propagated (flow/probes/tree_setup.tcl, no move limit, four
threads) found 3,813 endpoints below the tree's 20 ps margin and had not finished its first pass after 38 minutes, so
it was stopped; setup repair after the tree stays off. A probe that repairs the 100 worst endpoints one at a time
(flow/probes/pin_repair.tcl, ``rsz::repair_setup_pin``) took signal 11 in the resizer's capacitance check on its first
endpoint, so it gave no figure.

Global routing
--------------

At c0f896e global routing ended after its 30 extra iterations with 57 grid cells over by one track (M4 24, M6 18,
M5 8, M2 5) at 70.5% of M2, 65.3% of M3, 63.9% of M4 and 47.2% of M5, and stopped the build (GRT-0116). The cells lie
at the east edges of the macro columns (x of 147 to 149 um), in the north-east of half 1 and at the south-east
corner. 283da2b keeps back 0.15 on M4 to M7 in global routing instead of the placer's 0.25, and the build went on
from global routing at that commit.

At 283da2b global routing ended with no overflow (M2 70.5%, M3 59.6%, M4 56.6% and M5 36.2% of their capacity as
adjusted), and its repair added 615 buffers on 266 nets and resized 71 cells for 286 slew and 8 capacitance misses,
and added 78 delay cells::

    setup_wns_slow_ps -174.6     setup_tns_slow_ps -34347.3
    hold_wns_fast_ps 1.3         slew_violations 0
    setup_path_1_slow_ps -174.6 u_half1.held_top_mask[5]$_DFFE_PP_/QN u_half1.head_recon_pc[106]$_DFFE_PP_/D
    setup_path_4_slow_ps -124.7 half_in_barrier[3]$_DFFE_PP_/QN u_half1.head_level_pc[190]$_DFFE_PP_/D
    setup_path_9_slow_ps -72.2 ig0_ready ig0_lane_src[110]$_DFFE_PP_/D

Eight of the ten worst paths start at half 1's held top mask. On the worst, a select that C1 forms (an AND2x4)
reaches the heads of warp 3 through a chain of four BUFx2 and BUFx3 of 13 to 16 loads each, at 96 to 136 ps of slew
(340 ps for the chain), and then a NOR2x1 drives a wire that the repair here split with three buffers (113 ps). The
chain comes from the fanout repair at placement, where these paths still had slack with the ideal clock.

Detailed routing (283da2b)
--------------------------

Detailed routing on twelve threads with jemalloc ran its eight passes in 1 hour 56 minutes at a peak of 43.0 GB and
ended with 74 markers::

    pass          0       1       2      3      4      5     6     7
    markers   59425   14439   12464    635    181    136    88    74

54 of the 74 lie in one 10 um square east of half 1's top split-stack macro (x of 150 to 160 um, y of 140 to 150 um,
M2, M3, V3 and M4), where the macro's pins face the logic and the nets of ``cr1``, whose pins the pin placer had put
on the north edge over half 1's macro columns (x of 135 to 145 um), came down from the 8 um between the macros' tops
and the core's edge. The first global routing had overflowed there too. With the routes as drawn, setup read -683.6
ps at SS (flow's report on the routed design, TNS -501.0 ns, 228 slew misses): ``u_half1.c1_mask[10]`` to
``u_half1.head_recon_pc[103]``, where the last BUFx2 of C1's select chain drives 55 fF at 366 ps of slew and the NOR2x1
behind it 45 fF at 449 ps. The build was stopped at the extraction for the swap stage: with the cause in the
floorplan, no later stage could recover it.

a046af2 moves each half's ``cr`` pins to the 24 um of the north edge just outside its outer macro column, over the
head file (specification, Floorplan), and takes global routing back to the placer's adjustments. The build went on
from the floorplan in the same clone as run signoff-10.
