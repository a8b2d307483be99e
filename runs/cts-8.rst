Clock tree on place-12
======================

The clock-tree stage ran on place-12's placed database (RTL of 9cbef51) with no setup move after the tree (runs cts-6
and cts-7 had been stopped in setup repair, see cts-6) and hold repaired in full. The tree, the SRAM clock buffers,
the restitch of the eight core chains leaf by leaf and repair_design ran through::

    cts: chain 0 has 2516 flops  (chains 1 to 7: 2516, 2517, 2517, 2517, 2517, 2517, 2517)
    cts: 16997 of 20170 scan hops stay on one leaf; 22 buffers of the old hops removed
    [INFO RSZ-0046] Found 2536 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2165 hold buffers.

The stage report (SS, clock propagated, wires estimated from placement)::

    setup_wns_slow_ps -215.2
    setup_tns_slow_ps -1120824.8
    hold_wns_fast_ps -10.6
    buffer_cells 23965
    cell_area_um2 19858.9
    utilisation_pct 71.2
    setup_path_1_slow_ps -215.2 u_half0.c1_bmov_out$_SDFF_PN0_/QN u_half0.head_wait_mask[308]$_DFF_P_/D

The worst paths run from C1's operation flags to the heads' W fields. Setup is 105 ps worse than at placement, with
the held copy and C1's registers on the register tree and each head's fields behind its two gates. The report's
utilization counts cells, taps and macros over the core (the target check counts cells and taps over the core less
the macros). Hold repair ended at +10.0 ps by its own count, and the stage report, timed in a session of its own, reads
-10.6 ps at FF; the route stage mends hold one corner a session.
