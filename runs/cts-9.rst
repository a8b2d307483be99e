Threshold-voltage swaps at placement, ahead of the clock tree (probe)
=====================================================================

A probe of the next flow change that route-6 named: swap L cells to their SL twins on the placed design, before the
tree, so that the tree stage and the routing start from the faster cells. The probe is flow/probes/place_swap.tcl,
run by hand on place.odb of the clean build of 9cbef51 (flow of f4224b7, the same placed database as place-12: setup
-110.1 ps at SS, 68.8% utilization), with a 100 ps margin (ideal clock) and at most 25% of the standard cells SL.
flow/cts.tcl and flow/report.tcl then ran on its result unchanged, on four threads. It is not part of the build.

The swaps, in the same timed rounds as the swap stage (60, 30 and 10% of the budget, worst first)::

    probe: placed: setup -110.1 ps (TNS -627378.8 ps) at SS, ideal clock
    probe: round: 60659 L cells below 100 ps, the worst 20470 swapped to SL
    probe: after the round: setup -33.3 ps (TNS -527.3 ps) at SS, ideal clock
    probe: round: 9976 L cells below 100 ps, the worst 9976 swapped to SL
    probe: after the round: setup 35.6 ps (TNS 0.0 ps) at SS, ideal clock
    probe: round: 4 L cells below 100 ps, the worst 4 swapped to SL
    probe: after the round: setup 35.6 ps (TNS 0.0 ps) at SS, ideal clock
    probe: 32445 of 144450 standard cells are SL (22.5%)

The clock-tree stage on the swapped placement against the same stage without swaps (the clean build's own cts stage,
which gave cts-8's figures again)::

                            without swaps    with swaps
    setup_wns_slow_ps       -215.2           -123.3
    setup_tns_slow_ps       -1120824.8       -270647.0
    hold_wns_fast_ps        -10.6            -10.6
    hold cells added        2,166            2,210
    slvt_cells              1,995            32,445
    cell_area_um2           19,859.0         19,863.5

The worst path is the same in both, C1's BMOV-out flag to a head's wait mask::

    u_half0.c1_bmov_out$_SDFF_PN0_/CLK     357.85 ps  launch clock, eight buffers of the register tree
    u_half0.head_wait_mask[308]/D         1432.08 ps  data arrival, 39 cells, 1,074 ps from the clock pin
    u_half0.head_wait_mask[308]/CLK        299.90 ps  capture clock (after the period), leaf, ICG and three buffers
    clock uncertainty                       32.00 ps
    library setup time                      25.84 ps
    slack                                 -123.35 ps

Three parts make the miss after the swaps. The capture flop's clock, behind its warp's bus gate, arrives 58 ps ahead
of the launch flop's on the register tree, which has two more buffer levels. One BUFx2 L cell left by the placement's
fanout repair (fanout45919, 16 loads) has 111 ps of slew and 81 ps of delay on the path; the probe kept it L because
its slack at the ideal clock was above the margin. The rest is the data path's depth: the path of C1's operation
flags into every head's wait mask runs through 39 cells.

flow/global_route.tcl and flow/report.tcl then ran on the probe's tree database, on four threads, beside the clean
build's swap stage. Global routing ended with no overflow (M2 69.9%, M3 59.1%, M4 58.5% used, 1,408,152 um) and its
stage report read -123.9 ps of setup at SS, against -226.3 ps at the same stage without the swaps; the worst path
there is the side port's write into C1's held copy (half_in_mask[22] to u_half1.held_barrier_valid[6]). 32,476
cells are SL after the repair at global routing.

The swaps take 92 ps off the tree stage's miss and 102 ps off global routing's. They are not in signoff-6's build, which had passed its tree stage when
the probe ended. The next changes, in order: the swaps at placement in the tree stage ahead of the tree, with the
fanout buffers sized after the tree; the gated trees balanced with the register tree at the heads' bus gates; and
the specification's Decisions in C1 change, which shortens the path of C1's flags.
