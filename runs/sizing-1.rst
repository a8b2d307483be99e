Batch sizing of weak drivers after the tree (probe)
===================================================

A probe of the change that the routed worst paths suggested since route-6: cells of the smallest drive carry long
wires on the failing paths, and no stage after placement sizes a data-path cell, because the resizer's own setup
repair times the whole design again after each move once the clock is propagated (cts-7). The probe is
flow/probes/size_up.tcl, run by hand on cts.odb of the clean build of 7fef7dd (the tree stage of cts-10: setup
-123.4 ps at SS, placement estimate, slow corner only). It writes no database and is not part of the build.

In one round, every driver on a failing path whose output slew at SS is 40 ps or more takes the next drive of its
function, in SL where the kit has that size. Flip-flops, clock-network, delay, tie and tap cells keep their masters.
The design is then legalised and timed once::

    probe: tree stage: setup -123.4 ps (TNS -270723.4 ps) at SS
    size up: 1245 of 19244 drivers on failing paths sized up (slew 40 ps or more); setup -112.4 ps at SS
    probe: legalised: setup -112.4 ps (TNS -227700.4 ps) at SS, 32724 of 149352 standard cells SL

A first version of the script, with the same rule but a looser choice of sizes, was run twice in one session: the
first round (2,869 drivers) gave -113.7 ps, the second (753 more) -120.0 ps, since the larger input pins slowed the
stages ahead of them. One round is therefore the probe's setting.

.. list-table::
   :header-rows: 1

   * - figure
     - tree stage
     - after one round
   * - setup WNS at SS
     - -123.4 ps
     - -112.4 ps
   * - setup TNS at SS
     - -270.7 ns
     - -227.7 ns
   * - SL cells
     - 32,445 (21.7%)
     - 32,724 (21.9%)

The worst path after the round is the side port's write into C1's held copy of half 1, from ``half_in_barrier[0]``
to ``u_half1.held_second_mask[0]``. Three of its stages are long wires driven by large buffers (BUFx12f at 92, 58 and
109 ps), so sizing cannot shorten them: the side port's registers sit between the halves and one register serves
both. The path of C1's flags into the heads (-123.4 ps before) loses the BUFx2 L cell with 111 ps of slew that
cts-9 named, and is no longer the worst.

The round takes 11 ps off the worst slack and 16% off the total, at 279 more SL cells. That is a tenth of the miss,
so sizing alone does not close setup. It is not in the flow of 7fef7dd, whose clean build was being routed when the
probe ran.
