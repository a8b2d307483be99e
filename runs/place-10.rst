Placement with the level tests formed twice
===========================================

The RTL of commit 557c99b adds two changes to place-9's: the fields of the head that only C1 writes (top PC and
mask, W, X, the depths and the state bits, 140 bits a warp) get a clock gate of their own and take C1's bus with no
choice, and C1 forms its level tests twice, once for an operation that pushes no WARPSYNC level and once for one that
does, with WARPSYNC's zero test choosing after the tests. The second change was proven equivalent to place-9's head
update by yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``: 2,484 of 2,484 points proven). The
first attempt at it was not equivalent and the proof said so (34 unproven points, all in the top level's mask): a
BSSY with a first WARPSYNC, which the result stage never forms, took the WARPSYNC's mask where the head update takes
the top's. The bench runs pass with bench-4's figures.

Setup improved by 79 ps, utilization fell to 68.9%::

    setup_wns_slow_ps -188.3
    setup_tns_slow_ps -1484231.8
    buffer_cells 20001
    cell_area_um2 19044.2
    utilisation_pct 68.9
    setup_path_1_slow_ps -188.3 u_half1.held_recon_depth[1]$_SDFFE_PN0P_/QN u_half1.held_second_mask[5]$_DFFE_PP_/D
    setup_path_2_slow_ps -187.7 half_in_warp[1]$_DFFE_PP_/QN u_half0.held_wait_mask[20]$_DFFE_PP_/D

Two groups of paths are left at about the same slack. In C1, the depth test of the reconvergence top decides whether a
push moves the chain down, which selects the barriers that the level tests compare, and only then do the 32-bit
tests begin (the tests start 506 ps into the cycle). In C0, the spill-in transfer's completion test reads the head
through a select, decides whether the transfer takes C1, and that decision chooses the held copy's select (place-9's
second group, unchanged). The run stopped at placement.

.. list-table::
   :header-rows: 1

   * - figure
     - place-9
     - place-10
   * - setup WNS at SS (ps)
     - -267.6
     - -188.3
   * - setup TNS (ns)
     - -2,261.4
     - -1,484.2
   * - buffers
     - 20,460
     - 20,001
   * - standard-cell area (um2)
     - 19,474
     - 19,044
   * - utilization after placement
     - 70.1%
     - 68.9%
