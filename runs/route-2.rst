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
    [INFO DRT-0199]   Number of violations = 17591.
    [INFO DRT-0267] cpu time = 23:05:21, elapsed time = 02:03:02, memory = 36625.55 (MB), peak = 41817.43 (MB)
    [INFO ANT-0002] Found 0 net violations.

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
   * - 2
     - 17,591
     - 6,609
     - 1,163
     - 38
     - 41.8

The third pass gained little over the second: most of what is left are end-of-line keep-outs and shorts on M2 next to
cell pins, which the router's later passes, with their smaller search windows, are meant to clear. Routing to a clean
result therefore needs more passes, at about 40 minutes each on this machine, and its peak memory of 41.8 GB on a
machine of 47 GB leaves no room for a second large run beside it. The antenna check finds nothing, as the kit's LEF
has no antenna rules.
