Placement with C1's head in a held copy
=======================================

The RTL of commit 3e5dd4a (the changed architecture with C1's head read from a held copy, and C1's test requests
registered ahead of the internal choice) went through synthesis, floorplan, grid, global placement and placement with
the flow on main. Every bench run passes with the figures of bench-4 (12 of 12, ``results_per_cycle`` 2.0,
``result_to_issue_max`` 6).

In place-8 the ten worst paths began at C1's select flip-flops and ran through the twelve-way read multiplexer of
470 bits before C1's own logic. The held copy takes that multiplexer out of C1 and puts it at the end of C0, where the
copy is loaded with the next state of the warp that C1 takes. Setup improved by 115 ps, and the placement needed
4,600 fewer buffers::

    setup_wns_slow_ps -267.6
    setup_tns_slow_ps -2261424.3
    buffer_cells 20460
    cell_area_um2 19474.4
    utilisation_pct 70.1
    setup_path_1_slow_ps -267.6 u_half0.c1_mask[24]$_DFFE_PP_/QN u_half0.head_top_mask[43]$_DFFE_PP_/D

The worst paths now start at C1's operation mask and at the held copy and end at the head file (C1's own logic,
about 32 levels from the copy to the head write), and a second group of the same depth starts at the spill-in warp
register: the transfer's completion test reads the head through a select of its own, then decides whether the
transfer takes C1, and that decision chooses the copy's select, which fans out to 470 multiplexers (-264.1 ps at
``u_half0.held_recon_mask[25]``). Utilization is 70.1% after placement, against the 70% allowed after routing. The
run stopped at placement, as the next changes were already written.

.. list-table::
   :header-rows: 1

   * - figure
     - place-8
     - place-9
   * - setup WNS at SS (ps)
     - -382.8
     - -267.6
   * - setup TNS (ns)
     - -3,036.7
     - -2,261.4
   * - buffers
     - 25,061
     - 20,460
   * - standard-cell area (um2)
     - 19,379
     - 19,474
   * - utilization after placement
     - 69.8%
     - 70.1%
