Placement after the C1 and C2 timing rework
===========================================

The RTL of 42cf52b (24 warps, C1's outcome registered before the macro commands, replicated selects, per-warp
predicates in C0) ran through synthesis, floorplan, power grid, global placement with scan stitching, and placement
repair, on 8 threads. The flow's report for the stage::

    stage place
    setup_wns_slow_ps -59.8
    setup_tns_slow_ps -39717.3
    hold_wns_fast_ps -13.4
    cells 97553
    logic_cells 89713
    flops 14236
    cell_area_um2 13130.2
    core_area_um2 34894.9
    utilisation_pct 52.6

.. list-table::
   :header-rows: 1

   * - figure
     - place-2 (32 warps, old C1)
     - place-3 (24 warps, reworked C1)
   * - setup WNS at SS (ps)
     - -113.4
     - -59.8
   * - setup TNS at SS (ns)
     - -464.7
     - -39.7
   * - hold WNS at FF (ps)
     - -13.9
     - -13.4
   * - logic cells
     - 104,930
     - 89,713
   * - standard-cell area (um2)
     - 15,443
     - 13,130
   * - core area (um2)
     - 38,978
     - 34,895

An intermediate state of the same rework, placed half an hour earlier, gave -43.4 ps. The difference lies within the
spread that ABC's remapping gives between nearly equal netlists (about 80 ps in the rework's own synthesis runs). The target after placement is -53 ps and is not met. The worst paths in the
report now run from ``reissue`` into the pick's partner mask (``pick_mask_b``) and from ``pick_mask_b`` into the first
compaction stage, which the rework did not touch. Of the twenty worst paths of the clk group in the report, one ends
in a head flop (a pending mask). Hold is not repaired before the clock tree, so its figure is only a reading.

The rework cost throughput on the bench: ``results_per_cycle`` fell from 1.8982 to 1.8855 and
``result_to_issue_max`` rose from 14 to 19, because a result now waits one cycle after a write of its own warp, and a
WARPSYNC stays three cycles in C1. It also left six mutants of the default draw without a killing test (80% against
85%). Two new directed cases (a reconvergence by EXIT with a thread outside the region still missing, and a STATUS read
at the end of every run of legal traffic) brought the draw back to 26 of 30.
