Routing with the planned scan-enable tree, balanced SRAM clocks and hold on the routed design
=============================================================================================

The frozen RTL (3b15d10) went through the flow from an empty build folder in the working checkout, stage by stage
with ``make -f flow/Makefile``. Every stage ran on files identical to those of commit 3cd2f39, and the route stage on
those of the commit that records this run. Against route-3 the flow builds the scan-enable tree by plan after global
placement, gives each SRAM clock pin a buffer of its own on the register tree, orders the core chains leaf by leaf
through the built tree, and mends hold on the routed design one corner a session.

Two faults of the committed flow stopped this build on the way, and both are fixed: global routing read a setting
(``route_cap_scale``) that had gone out of the route settings, and the tree's buffers had the names of their nets,
which Verilator refuses in the scan shift simulation. The first build was stopped at detailed routing and started
again from global placement once the second was found.

Placement and clock tree
------------------------

Global placement ends as before, short of the placer's routability target::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1005] Routability final weighted congestion: 1.1687

``scan_en`` reaches its 14,653 enable pins through 419 buffers, four in series (63 in route-3). The SRAM clock pins
arrive within 25 ps of the mean arrival of the flip-flops around each macro, where route-3 had them up to 96 ps
after the earliest flip-flops::

    cts: u_half0.u_stack.u_barrier.g_64x64.u_macro/wclk clocked at 347.1 ps, the mean of its 302 flops at 323.1 ps
    cts: u_half1.u_stack.g_split\[3\].u_split.g_128x64.u_macro/clk clocked at 330.0 ps, the mean of its 789 flops at 329.8 ps
    cts: 12404 of 14620 scan hops stay on one leaf; 0 buffers of the old hops removed

Hold repair after the tree found 1,582 endpoints below its margin and left 1,576 delay cells (HB1 to HB4) where cts-1
left 6,582.

.. list-table::
   :header-rows: 1

   * - figure (SS setup, FF hold, wires estimated)
     - cts-3
     - cts-4
     - global routing, route-3
     - global routing, route-4
   * - setup WNS (ps)
     - -0.6
     - +21.5
     - +46.8
     - +27.8
   * - hold WNS (ps)
     - -2.4
     - -6.7
     - -5.0
     - -6.7
   * - buffers and delay cells
     - 16,487
     - 11,580
     -
     - 11,735
   * - standard-cell area (um2)
     - 14,592
     - 14,148
     -
     - 14,168

The hold figure of the stage reports is one path inside a warp's head (``retiring`` to ``active`` of warp 5), which
the repair sessions of the tree and of global routing read above their 10 ps margin. It is mended on the routed
design below.

Global and detailed routing
---------------------------

Global routing ended without overflow at 35.3% of the resources (M2 57.2%, M3 50.0%, M4 40.9%, M5 26.8%, M6 22.4%,
M7 6.0%). Detailed routing took 82 minutes on twelve threads (121 in route-3) at a 41.9 GB peak::

    [INFO DRT-0199]   Number of violations = 31840.
    [INFO DRT-0199]   Number of violations = 4977.
    [INFO DRT-0199]   Number of violations = 3823.
    [INFO DRT-0199]   Number of violations = 86.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0267] cpu time = 13:39:09, elapsed time = 01:21:56, memory = 36291.74 (MB), peak = 41927.05 (MB)

.. list-table::
   :header-rows: 1

   * - pass
     - route-3 violations
     - route-3 minutes
     - route-4 violations
     - route-4 minutes
   * - 0
     - 30,069
     - 27
     - 31,840
     - 26
   * - 1
     - 5,032
     - 37
     - 4,977
     - 25
   * - 2
     - 3,646
     - 27
     - 3,823
     - 17
   * - 3
     - 84
     - 15
     - 86
     - 10
   * - 4 to 7
     - 12, 9, 9, 0
     - 15
     - 15, 14, 14, 1
     - 3

The one marker left is an M4 end-of-line keep-out between two read-data nets of half 1's wait and exit file at its
pins (149.61, 72.50)::

    violation type: Lef58EolKeepOut
        srcs: net:u_half1.u_stack.u_wait_exit.read_data\[30\] net:u_half1.u_stack.u_wait_exit.read_data\[32\]

Setup swaps and hold on the routed design
-----------------------------------------

The swap stage found nothing to do: with the parasitics extracted from the routes, setup was +32.8 ps at SS and no
threshold-voltage swap was needed. The hold stage then timed each corner in a session of its own, with the SPEF read
ahead of the port budgets::

    hold: swap at slow: worst 20.92 ps, 0 endpoints below 6.0 ps
    hold: swap at fast: worst 2.06 ps, 4 endpoints below 6.0 ps
    hold: 4 endpoints take 4 delay cells at fast, 0 stay below zero; worst now 6.35 ps

The scan input path that failed in signoff-3 (-1.5 ps at SS) is no longer a short path: the chains are stitched again
through the tree, and the slow corner's worst hold is now 20.9 ps. The four delay cells went in front of three
head-mask flip-flops and one scan input of half 0. Routing them again stopped once at pin access on a pin of the
scan-enable tree, whose net lost its wires in turn, as the stage allows::

    hold: u_half0.u_stack.queue_data\[111\]$_DFFE_PP_/SE has no access point; its net is routed again

The second attempt took 39 minutes, seven of them for pin access, at a 40.9 GB peak. Its first pass left 236
markers around the changed nets, the fourth pass one, the same M4 end-of-line keep-out at the wait and exit file's
pins that detailed routing had left. The routed design was then extracted again and each corner timed in its own
session::

    hold: route at slow: worst 19.30 ps, 0 endpoints below 6.0 ps
    hold: route at fast: worst 6.13 ps, 0 endpoints below 6.0 ps

.. list-table::
   :header-rows: 1

   * - figure (extracted)
     - route-3
     - route-4
   * - setup WNS at SS (ps)
     - +32.9
     - +32.9
   * - hold WNS at SS, one corner a session (ps)
     - -1.5 (signoff-3)
     - +19.3
   * - hold WNS at FF, one corner a session (ps)
     - +3.0
     - +6.1
   * - detailed-routing markers left
     - 0
     - 1
   * - detailed routing (minutes, twelve threads)
     - 121
     - 82, and 39 for the hold cells
   * - cells
     - 109,448
     - 104,090
   * - standard-cell area (um2)
     - 14,643
     - 14,168
