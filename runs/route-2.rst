Routing of the frozen RTL in make signoff
=========================================

``make signoff`` on a clean checkout of the frozen RTL routed the clock-tree database of run cts-2. Fill first
stopped the global-routing stage, since the filler placer wants a filler of each threshold flavour beside it::

    [ERROR DPL-0050] No fillers found for SLVTN.

With the SLVT fillers and decaps added to the fill list, global routing on M2 to M7 ended without overflow (33.9% of
the resources used), and repair on the global routes left setup at SS at +4.2 ps and hold at FF at -1.5 ps, read in a
fresh session with wires estimated from placement. 131,818 fill and decap cells went in before detailed routing.

Detailed routing ran on 12 threads and stops after iteration 2::

    [INFO DRT-0199]   Number of violations = 65113.
    [INFO DRT-0267] cpu time = 06:56:08, elapsed time = 00:36:49, memory = 34181.55 (MB), peak = 37479.29 (MB)
    [INFO DRT-0199]   Number of violations = 19811.
    [INFO DRT-0267] cpu time = 09:02:23, elapsed time = 00:48:15, memory = 37113.54 (MB), peak = 41817.43 (MB)

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - M2 end-of-line keep-out
     - M2 shorts
     - minutes
     - peak memory (GB)
   * - 0
     - 65,113
     - 24,603
     - 6,287
     - 37
     - 37.5
   * - 1
     - 19,811
     - 7,626
     - 1,264
     - 48
     - 41.8
