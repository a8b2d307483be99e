Placement of the changed architecture
=====================================

The changed RTL (the bench-4 state, 24 warps) went through synthesis, floorplan, grid, global placement and
placement in a build of its own, with the flow of commit 85e3ed9 and the congestion changes of congestion-1 (padding
of pin-dense gates, M2 adjustment 0.55). The outline is the fixed one. The clock-tree stage then stopped, and nothing
later was run.

Global placement did not reach the placer's routability target and ended at a higher estimate than the frozen
RTL's (1.1687 in route-4)::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1005] Routability final weighted congestion: 1.3133

The placement report (SS, wires estimated from placement, ideal clock)::

    setup_wns_slow_ps -382.8
    setup_tns_slow_ps -3036714.4
    hold_wns_fast_ps -13.7
    cells 148202
    logic_cells 122956
    buffer_cells 25061
    flops 19383
    slvt_cells 1663
    cell_area_um2 19378.5
    utilisation_pct 69.8
    setup_path_1_slow_ps -382.8 u_half1.c1_read_select[1]$_DFF_P_/QN u_half1.internal_valid$_SDFF_PN0_/D
    setup_path_2_slow_ps -378.7 u_half1.c1_read_select[1]$_DFF_P_/QN u_half1.head_top_pc[106]$_DFFE_PP_/D

.. list-table::
   :header-rows: 1

   * - figure
     - place-7 (frozen RTL)
     - place-8 (changed RTL)
   * - setup WNS (ps)
     - +20.3
     - -382.8
   * - endpoints failing setup after repair
     - 0
     - 11,527
   * - logic cells
     - 92,230
     - 122,956
   * - buffers
     - 8,001
     - 25,061
   * - standard-cell area (um2)
     - 13,524
     - 19,379
   * - utilization
     - 53.2%
     - 69.8%

The ten worst paths all start at C1's read select of a half and end at the head's write inputs: the read multiplexer
of 470 bits a warp, the tests of four levels and the head's per-bit choice between C1's bus, the side port and the
split refill lie in one cycle, which at SS needs about 1.45 ns against the 1.067 ns period. The placement holds 25,061
buffers against the frozen RTL's 8,001, and repair still left 11,527 endpoints failing. Utilization after placement is
already at the 70% that the requirements allow after routing, so the changed architecture neither meets timing nor
fits the outline as it stands. Both are open. The specification's estimate (19,700 um2 after routing, 65%) was reached
at placement, before the tree and its repair.

The clock-tree stage stopped with a segmentation fault in the resizer's repair_design, which the stage runs after the
scan chains are stitched again through the built tree::

    cts: 16142 of 19374 scan hops stay on one leaf; 13 buffers of the old hops removed
    Signal 11 received
     2# sta::dbNetwork::net(sta::Term const*) const in /usr/local/bin/openroad.bin
     4# rsz::RepairDesign::repairDriver(sta::Vertex*, bool, bool, bool, int, bool, sta::Scene*, int&, int&, int&, int&, int&)

The frozen RTL passes the same stage (route-4), where no hop buffer is removed. Removing the 13 buffers through the
timer's own commands in place of the database's gave the same fault, so their removal alone is not the cause. The
fault is open and not diagnosed.
