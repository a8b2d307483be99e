Placement with SLVT repair and the reworked pick, compaction and ports
=====================================================================

Two changes followed run place-3 (-59.8 ps). The flow now reads the SLVT flavour of the kit's logic cells, which
synthesis does not map, so that timing repair can swap a cell on a failing path to it (the plan caps SLVT at 35% of
the cells). The RTL then took the reissue signal out of the pick's age compare, spread compaction over its three
cycles, gave each warp's head its own select flip-flops, and made every ready input drive only its output register's
enable, the queue pointers behind it and the credit return. Run place-4 is the flow change alone on the RTL of
42cf52b, and place-5 is ``make signoff`` on the frozen RTL of 3b15d10::

    stage place
    setup_wns_slow_ps -26.6
    setup_tns_slow_ps -1896.3
    hold_wns_fast_ps -14.0
    logic_cells 88821
    flops 14629
    slvt_cells 1038
    cell_area_um2 13268.9
    utilisation_pct 52.5

.. list-table::
   :header-rows: 1

   * - figure
     - place-3
     - place-4 (SLVT)
     - place-5 (SLVT, new RTL)
   * - setup WNS at SS (ps)
     - -59.8
     - -34.5
     - -26.6
   * - setup TNS at SS (ns)
     - -39.7
     - -7.69
     - -1.90
   * - VT swaps in repair
     - none allowed
     - 1,806
     - 1,038 SLVT cells in the result
   * - standard-cell area (um2)
     - 13,130
     - 13,111
     - 13,269

The target of -53 ps after placement is met. In place-4 the worst paths still ran from ``spill_out_ready`` into the
spill queue and from ``reissue`` into the pick, which the RTL change removed. In place-5 the worst endpoints are the
pick's partner mask (``u_half0.pick_mask_b``), with 184 endpoints failing. Hold is repaired only after the clock tree,
so its figure here is a reading.
