Whole build from a clean checkout (base), stopped in the route stage
===================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of main with an empty build folder, first at f4224b7
(RTL of 9cbef51, flow of bf0406d), then, after its route stage failed, at 9c69b20, which changes only the route
stage's routing of the hold cells. Every stage before the route stage was kept, since its inputs' content did not
change.

Stages up to the swaps
----------------------

Each stage gave the figures of the earlier builds of the same sources (place-12, cts-8, route-6)::

    synthesis to placement   20 min   setup -110.1 ps at SS (ideal clock), 68.8% utilization
    clock tree                8 min   setup -215.2 ps, hold -10.6 ps at FF, 2,166 delay cells
    global routing            9 min   setup -226.3 ps; no overflow (M2 69.8%, M3 58.8%, M4 58.1%)
    detailed routing         99 min   0 markers after eight passes (47,961 / 8,730 / 7,222 / 236 / 16 / 10 / 10 / 0);
                                      twelve threads, peak 41.6 GB with jemalloc
    swaps                     6 min   setup -333.6 ps extracted, -204.6 ps after 42,916 swaps (30.0% SL)

Global routing's stage report and the extracted timing differ by 107 ps. The worst routed path, from the side port's
registered mask to C1's held copy (half_in_mask[16] to u_half0.held_recon_mask[16]), shows why::

    place44635/Y   BUFx2_ASAP7_75t_L   12 loads   11.8 fF   slew  62.9 ps   delay 126.5 ps
    _146098_/Y     OR3x1_ASAP7_75t_L    1 load    17.7 fF   slew 169.4 ps   delay 110.7 ps
    place36030/Y   BUFx2_ASAP7_75t_L   14 loads   15.7 fF   slew 102.2 ps   delay  85.8 ps
    _153051_/Y     AO21x1_ASAP7_75t_L   2 loads   16.9 fF   slew 215.1 ps   delay 100.9 ps

Cells of the smallest drive carry the long wires of the routed design, whose capacitance is well above the estimate
at global routing. No stage after placement sizes a cell on a data path: setup repair was taken out of the tree and
global-routing stages (runs cts-6 and cts-7), and the swap stage changes only the threshold voltage. Sizing these
drivers up, at global routing or on the routed design with the changed nets routed again, is the next change for
setup, beside the swaps at placement (run cts-9).

Route stage, first attempt (f4224b7)
------------------------------------

Hold repair found no endpoint below the 6 ps margin at SS (worst 21.34 ps) and ten at FF (worst 0.62 ps), which took
ten delay cells (6.01 ps after, estimated). The routing of the changed nets stopped at 70% of its first pass::

    [ERROR DRT-1231] Pin u_half0.head_level_barrier\[106\]$_DFFE_PP_/SE does not have access point
    hold: u_half0.head_level_barrier\[106\]$_DFFE_PP_/SE has no access point; its net is routed again

The stage then routed again in the same session, as it was written to. That routing began at 655 markers and stuck
at 292 for its last passes, after 70 minutes; after the fill cells were placed the session crashed (signal 11), and
the make stopped. From 9c69b20 on, a session that stops at pin access lists the pins and ends, and
flow/hold_route.sh starts a new session from the stage's database, which takes the wires off the listed pins' nets
before it routes, at most three times.

Route stage, second attempt (9c69b20)
-------------------------------------

The first session stopped at the same pin, in the same place, and listed it (hold_route_1.log)::

    hold: 10 delay cells in front of 10 endpoints
    hold: pin access: u_half0.head_level_barrier\[106\]$_DFFE_PP_/SE has no access point

The second session took the wires off that pin's net as well and routed without a pin-access stop.

The second session's routing ended with no marker after seven passes and 71 minutes (363, 335, 333, 23, 1, 1 and 0
markers, peak 40.8 GB). The session then placed the fill cells (132,802) and crashed again, with the same trace
(signal 11 inside a Tcl command), and the make stopped; the routed database was not written. So the crash does not
come from the routing error: both times it followed the fill placement in a session that had routed under jemalloc.
The same removal, fill placement, placement check and write on the swap stage's database, in sessions that had not
routed, ran through both with jemalloc and with the C library's allocator. From 17e8942 on, the routing session writes
its database before any fill (route_unfilled.odb) and flow/fill.tcl places the fill cells in a session of its own,
without jemalloc. That change has not yet run on a routed database.

The build therefore ended in its route stage: the stream, the target check, the scan shift and `signoff run` did not
run, and none of their figures is known. Sign-off's record file, runs/signoff.csv, still holds an earlier run's
figures. The route stage with its two routing sessions took about three hours (20:19 to 22:20 and 22:23 to 00:30),
against 76 minutes in route-5's build with the C library's allocator; each of the router's first three passes reworks
the whole die for the ten delay cells' nets, about 25 minutes each on eight threads. The next changes for the route
stage are fewer full passes for a change of a few nets, and delay cells legalised clear of the neighbours' pins.
