Whole build of the base from a clean checkout, route stage to sign-off
====================================================================

This run finishes the build of signoff-6: a clean clone of main with an empty build folder, whose stages from
synthesis to the swaps ran at f4224b7 (RTL of 9cbef51, flow of bf0406d) and gave the figures of route-6. Every stage
before the route stage was kept, since its inputs' content had not changed (the stage stamps hash them). The route
stage ran at b247bf9, and ``make signoff SIGNOFF_ARGS=--record`` went on from the routed database at c3865d7, whose
changes to the flow touch only the ECO.

Route stage (b247bf9)
---------------------

Hold repair, one corner a session on the swap stage's extracted parasitics, as in signoff-6::

    hold: swap at slow: worst 21.34 ps, 0 endpoints below 6.0 ps
    hold: swap at fast: worst 0.62 ps, 10 endpoints below 6.0 ps
    hold: 10 endpoints take 10 delay cells at fast, 0 stay below zero; worst now 6.01 ps

The routing of the ten delay cells' nets (flow/hold_route.sh, eight threads, jemalloc) went as in signoff-6. The
first session stopped at pin access at 90% of its first pass, after 21 minutes, on the same pin::

    hold: pin access: u_half0.head_level_barrier\[106\]$_DFFE_PP_/SE has no access point

The second session took the wires off that pin's net as well and routed to no marker in seven passes and 66 minutes,
at a peak of 40.9 GB (hold_route_2.log)::

    pass             0     1     2     3     4     5     6
    markers        363   335   333    23     1     1     0
    minutes         23    21     5     5     4     2     5

It wrote its database (route_unfilled.odb) and then crashed as it ended, with signal 11 in the router's destructor
(``drt::TritonRoute::~TritonRoute`` under jemalloc's ``operator delete``). The wrapper took the failed exit as a failed
attempt and the make stopped. The same trace closed the first session of this run and, after the fill placement in
the same session, both sessions of signoff-6; with the fill cells now placed in a session of their own, the crash is
seen to come at the end of a routing session, after its work. From a68c3b2 on, flow/hold_route.sh and eco/route.sh
take a session that has reported its database written as done, and say so in the stage log.

The route stage's four remaining steps were then run by hand with the flow Makefile's own recipes (fill, extraction,
hold check at SS and at FF, each a session of its own), in the same checkout::

    fill                  132,802 fill cells, placement check clean, 1 minute
    extract_route         3 minutes
    hold: route at slow: worst 21.34 ps, 0 endpoints below 6.0 ps
    hold: route at fast: worst 6.02 ps, 0 endpoints below 6.0 ps

The router's second incremental pass took 21 minutes and removed 28 markers; from c3865d7 on, the ECO's routing runs
its passes one at a time (flow/route_steps.tcl), one incremental pass and then passes that repair markers only. The
route stage of the base still runs the router's own schedule.

Routed design (report of the route stage, c3865d7)
--------------------------------------------------

Extracted parasitics, SS with the flow's derates and uncertainty::

    setup_wns_slow_ps -204.2        setup_tns_slow_ps -790584.7
    hold_wns_fast_ps 6.0
    cells 144387   logic_cells 119743   buffer_cells 24459   flops 20179   slvt_cells 44935
    cell_area_um2 19915.8   utilisation_pct 71.3
    setup_path_1_slow_ps -204.2 half_in_mask[16]$_DFFE_PP_/QN u_half1.held_barrier_valid[6]$_SDFFE_PN0P_/D
    setup_path_2_slow_ps -200.4 half_in_mask[16]$_DFFE_PP_/QN u_half1.held_exit_mask[13]$_DFFE_PP_/D

The ten worst paths all start at the side port's registered mask bit 16 and end in half 1's held copy of C1
(``held_barrier_valid``, ``held_exit_mask``, ``held_second_mask``, ``held_recon_depth``). The report's
``slew_violations`` counts 17 pins, as route-6 did: the inputs of the scan-enable tile buffers
``scan_enable_tile_0_1_40`` to ``_63``, which the region buffer ``scan_enable_region_0_1`` (BUFx12f, 64 loads) drives at
up to 399 ps against the library's 320 ps, read in a session with the flow's constraints and no case analysis on
``scan_en``.

The stream (def and gds) took under a minute.

Project checks on the routed database
-------------------------------------

``make target-check`` failed every item on its planted faults, as it must, then passed every item::

    PASS  utilisation: 66.5% (20074 um2 of cells and taps over 35238 um2 of core less 5062 um2 of macros), planned 50%, limit 70%
    PASS  slvt_share: 44935 of 144387 standard cells are SLVT (31.1%), limit 35%
    PASS  keepout: 0 cells and 0 M1 to M4 shapes in the keep-out (34.0, 71.8) to (46.0, 83.8) um
    PASS  pins: 875 ports on their planned edges, 32 buses in index order, ig0 and ig1 in one order
    PASS  cell_count: 119743 logic cells, -0.2% from the planned 119968, tolerance 10%
    PASS  clock_tree: clk insertion 376.4 ps (limit 450), skew 87.0 ps (limit 100); ring_clk insertion 58.7 ps (limit 1000), skew 3.7 ps (limit 200); slow corner, parasitics extracted from the routes

The swap stage's guard test stopped on its planted resize and move, and the scan shift simulation passed every chain
on the routed netlist with no mismatch (``SCAN SHIFT PASS``): chains 0 and 1 of 2,516 flip-flops, chains 2 to 7 of
2,517 and chain 8 of 45, 20,179 in all.

Sign-off (c3865d7)
------------------

``signoff run signoff/rcu.toml -j 8 --record`` (signoff 1.6d) judged the routed database and stream, with the pending
list of c3865d7 (rows rcu:slack:setup/func/SS, placed_setup and collapse_past_copies). It took 28 minutes, at about
21 GB::

    SIGNOFF FAIL rcu-base (not signed off): 26 passed; failed: electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

    FAIL  electrical   7 of 13 items passed, 894 s
            fail slew/func/SS: 17 pins over; worst scan_enable_tile_0_1_45/A 0.3992 ns (at most 0.32), scan_enable_tile_0_1_63/A 0.3981 ns (at most 0.32)
            fail slew/func/TT: 14 pins over; worst scan_enable_tile_0_1_45/A 0.3845 ns (at most 0.32)
            fail slew/func/FF: 14 pins over; worst scan_enable_tile_0_1_45/A 0.3902 ns (at most 0.32)
            (the same in mode shift)
    OPEN  slack        35 of 36 items passed, 898 s
            fail setup/func/SS: -0.20417 ns (at least 0), half_in_mask[16]$_DFFE_PP_/QN to u_half1.held_barrier_valid[6]$_SDFFE_PN0P_/D; 11209 of 41476 endpoints miss, by 790.6 ns in all

Every other check passes: lock, size, placement, structure, design, grid, bench (16 items), crossings, equivalence,
coverage (99.3% of lines, 99.6% of branches), LVS, macros, the gate-level bench on both netlists, power, parasitics,
corners, static drop, DRC beyond a stock block's (on 77 of the die's 384 windows, as sign-off draws them), the RTL
checks, mutants (93.3% and 95%), exceptions, constraints, clocks, SDC, the routing check and the goals. The record
check wrote its 27 figures to runs/signoff.csv, which this commit carries.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-5 (route-5)
     - signoff-7
   * - setup WNS at SS, func
     - -320.3 ps (12,192 endpoints)
     - -204.2 ps (11,209 endpoints)
   * - setup WNS at TT and FF, func
     - +25.2 ps and +206.9 ps
     - +76.6 ps and +220.2 ps
   * - hold WNS at FF, SS and TT
     - +6.1, +22.4 and +13.5 ps
     - +6.0, +21.3 and +12.4 ps
   * - clock-pin slew at TT
     - 77.6 ps at one pin (limit 60)
     - 25.4 ps
   * - data-pin slew
     - no pin over
     - 17 pins over at SS (scan-enable tile buffers)
   * - static drop, VSS and VDD
     - 2.48%
     - 2.44% (15.4 mV) and 1.66% (10.4 mV)
   * - power on the workload at SS (macros at their stated figures, an estimate)
     - 102.9 mW
     - 106.8 mW
   * - SLVT share
     - 1.4%
     - 31.1%

The swap stage moved 42,916 cells to SL (run signoff-6), which took setup at SS from -333.6 ps to -204.6 ps by the
flow's own timing; sign-off reads -204.2 ps. Of the 106.8 mW on the workload, 6.9 mW is leakage at SS. Power is 3.9 mW
above signoff-5's, a build with other routes and no swaps; how much of that the swaps make was not measured. The clock-pin slew miss of signoff-5 is gone: the tree
stage's move of the flop left on a branch net (bf0406d) took the worst clock pin at TT to 25.4 ps.

The slew miss is new against signoff-5. The scan-enable tree is built by plan in the scan stitch (a root, four column
buffers, four region buffers a column, a BUFx6f for each tile of at most 48 enable pins), and it is kept out of repair.
Region (0, 1), in the west of the core where the heads' flip-flops lie densest, holds 64 tiles: its BUFx12f at
(27.2, 56.7) um drives 64 tile buffers spread over 54 x 33 um, and the 17 inputs east of x = 40 um see up to 399 ps
at SS. The stitch puts no limit on the tiles of a region. Splitting such a region under a second region buffer, in
the stitch or as a scripted change of the routed database with its nets routed again, is the fix; it has not run.
