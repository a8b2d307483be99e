Placement with the side-written fields' gate opened from flip-flops
===================================================================

The RTL of commit 9cbef51 changes one enable: the clock gate of each head's side-written fields opens for every warp
that C1 holds, that the pending transfer or fill may write, or that the split refill writes, all known from
flip-flops, in place of the exact write of C1, the side port and the refill. Each field's own choice holds a warp
that is not written. Every bench run passes with bench-4's figures.

With an ideal clock the placement already gains 34 ps on place-11, since the side port's decision no longer reaches
the gates::

    setup_wns_slow_ps -110.1
    setup_tns_slow_ps -627378.8
    buffer_cells 19112
    slvt_cells 1995
    cell_area_um2 19011.6
    utilisation_pct 68.8
    setup_path_1_slow_ps -110.1 u_half1.c1_bssy$_SDFF_PN0_/QN u_half1.u_stack.requested[2]$_SDFF_PN0_/D
    setup_path_4_slow_ps -108.5 half_in_mask[2]$_DFFE_PP_/QN u_half1.held_level_pc[60]$_DFFE_PP_/D

The worst paths are C1's path to its internal test request and the spill-in transfer's write through the side port
into C1's held copy. This placement went on to the clock tree (run cts-6, stopped in repair, then cts-7) and routing (route-5).

.. list-table::
   :header-rows: 1

   * - figure
     - place-11
     - place-12
   * - setup WNS at SS (ps)
     - -144.0
     - -110.1
   * - setup TNS (ns)
     - -971.0
     - -627.4
   * - buffers
     - 19,188
     - 19,112
   * - standard-cell area (um2)
     - 19,028
     - 19,012
   * - utilization after placement
     - 68.8%
     - 68.8%
