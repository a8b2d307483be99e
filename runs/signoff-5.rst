Sign-off of route-5
===================

``signoff run signoff/rcu.toml -j 8`` (signoff 1.6d) judged the routed database and stream of run route-5 (RTL of
9cbef51, checkout of 516e287), with the pending list of that checkout
(rows rcu:gatesim, placed_setup and collapse_past_copies).

The function checks pass on this RTL: design, bench (twelve runs), coverage, mutants (28 of 30 and 19 of 20, the
survivors of bench-5) and the gate-level bench on the synthesized and the routed netlist. Equivalence of the netlist to
the RTL, crossings, structure, size, placement, grid, macros, LVS, DRC beyond a stock block's, corners, parasitics,
electrical (slew, capacitance, fanout), power, static drop, SDC, constraints, exceptions, the goals and the routing
check (no marker) pass. The verdict and the failures::

    SIGNOFF FAIL rcu-base (not signed off): 25 passed; failed: gatesim, slack, clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

    FAIL  slack        35 of 36 items passed, 766 s
            fail setup/func/SS: -0.32028 ns (at least 0), half_in_mask[16]$_DFFE_PP_/QN to u_half1.held_recon_barrier[1]$_DFFE_PP_/D; 12192 of 41476 endpoints miss, by 2039 ns in all
    FAIL  gatesim      24 of 25 items passed, 1005 s
            fail pending/*: nothing fails under the pending row rcu:gatesim: remove the row
    FAIL  clocks       14 of 16 items passed, 1646 s
            fail slew/func/TT: 77.563 ps (at most 60), u_half0.head_level_mask[386]$_DFFE_PP_/CLK; 1 of 20179 pins over
            fail slew/shift/TT: 77.563 ps (at most 60), u_half0.head_level_mask[386]$_DFFE_PP_/CLK; 1 of 20179 pins over

Setup at SS in mode func misses by 320.3 ps, as the flow's own extracted timing gave (route-5). The worst path is the
spill-in transfer's write through the side port into C1's held copy, and 12,192 endpoints miss. Every other slack item
passes, hold included at every corner in both modes. The row rcu:slack:setup/func/SS now stands in the pending list
with the four placed attempts and their figures (place-9 to place-12); this run was made before that row was added.

The gate-level bench passes on both netlists, so the pending row rcu:gatesim, which stood because the RTL had no
routed database, has nothing left under it and is removed.

One clock pin, a head flip-flop of half 0's level masks, sees 77.6 ps of slew at TT against 60 ps. It hangs on a leaf
of the tree behind one of the head's clock gates; mending it takes a buffer on that leaf net and an incremental route
of the routed database, which was not run in this session.

The record check fails because runs/signoff.csv still holds the figures of an earlier run; a run with ``--record``
renews it, which needs another whole sign-off run and was not made.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4 (frozen RTL)
     - signoff-5 (9cbef51)
   * - setup WNS at SS, func
     - +32.9 ps
     - -320.3 ps
   * - setup WNS at TT and FF, func
     -
     - +25.2 ps and +206.9 ps
   * - hold WNS at FF, SS and TT
     - +6.1, +19.3 and +13.0 ps
     - +6.1, +22.4 and +13.5 ps
   * - clock skew at SS
     - 78.0 ps
     - 89.6 ps
   * - static drop
     - 1.63% (10.3 mV)
     - 2.48% (15.6 mV)
   * - power on the workload at SS (macros at their stated figures, an estimate)
     - 97.6 mW
     - 102.9 mW
   * - routing markers
     - 1
     - 0
   * - sign-off's own utilization figure
     -
     - 71.3% (its placement check passes)
