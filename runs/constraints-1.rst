scan_en in mode shift, and the fast hold session's setup guard
==============================================================

Both shift constraints (base and ECO) held ``scan_en`` at 1 by case analysis, and func holds it at 0, so its tree
to about 20,000 scan enables and the 48 head clock gates' test enables was timed in no sign-off mode, and the flow
cut its setup with a blanket false path. Mode shift now leaves ``scan_en`` free. Its 40% budget (4,000 ps) counts
from a virtual clock of the shift cycle, ``scan_cycle`` (10 ns, latency the mean arrival of ``clk``), so that it is
timed to the core chains, the clock gates and chain 8 on ``ring_clk`` alike, and the functional paths are timed at
10 ns as well. Two earlier forms failed the early sign-off run: ``scan_en`` on both clocks with false paths across
them failed 'constrained' (clk to ring_clk left unbounded), and a 10 ns ``set_max_delay`` to ``ring_clk`` failed
'sdc' (max_delay at most 1 ns). With ``scan_en`` timed on ``clk`` alone, chain 8's enables missed the 1 ns crossing
bound by 3,428.6 ps. The flow times ``scan_en`` over six functional periods (5,973 ps after its 426.7 ps budget,
26.7 ps tighter than shift) with hold at the launch edge, and the reset crossings of both sign-off configurations
now apply in shift too.

Worst paths from ``scan_en`` in shift on a globally placed database of the branch (SS, ideal clocks, estimated
parasitics):

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup
     - hold
   * - scan flip-flops' SE (20,214 pins)
     - +5,543.7 ps
     - +243.0 ps
   * - clock gates' test enables (48)
     - +5,530.3 ps
     - +273.1 ps
   * - chain 8's SE on ``ring_clk``
     - +5,551.3 ps
     - +288.2 ps

::

    scan_en (in)                           65.0  4065.0
    scan_enable_root/Y (BUFx12f)           51.9  4116.9
    scan_enable_column_0/Y (BUFx12f)       70.3  4187.2
    scan_enable_region_0_2/Y (BUFx12f)     73.3  4260.4
    scan_enable_tile_0_2_1/Y (BUFx6f)      96.1  4356.6
    u_half0.held_level_mask[1]$_DFFE_PP_/SE       4360.4  arrival, 9904.1 required, slack 5543.7

``signoff run --early`` on that database passed lock, placement, exceptions, constrained and sdc.

The route stage's fast hold session timed FF alone, where setup never binds, so its setup guard could not refuse a
delay cell that deepened the SS miss. The slow session now lists the SS setup slack of every endpoint below 500 ps,
with a header naming its stage and database, and the fast session keeps a delay cell only where the listed slack less
2.5 times the cell's FF setup cost stays at or above the 10 ps margin (2.5 is the largest SS-to-FF ratio of the delay
cells in the kit's tables, 2.36, with room). In a stand-in run on a copy of the placed database (ideal clocks, a hold
margin forced to -5 ps, no parasitics) the slow session listed 14,006 endpoints and the fast session mended 600; with
two endpoints planted at 5 and 12 ps of SS slack it left both alone and mended 598, and with the list missing it
stopped.

Not run: the whole sign-off, crossings in shift and the port budget of a virtual clock with latency, which need the
routed design (run signoff-12); the views with the virtual clock.
