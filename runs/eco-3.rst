ECO with every signal net routed again
======================================

``make -f eco/Makefile all`` then ``signoff`` ran at e1b376e in a second clone, on byte copies of signoff-7's routed
base database, its extracted parasitics and its synthesized netlist. eco/settings.tcl sets ``eco_reroute all``: after
the pins, port buffers and repairs of eco-2, which this run repeated with the same result (579 cells changed, +19.9 ps
on the interface paths by the placement estimate), the session takes the wires off every signal net, clock nets
included, and the flow's own global routing and detailed routing (twelve threads) route them again from new guides.
The clock tree's cells stay as they are.

Global routing of 145,532 nets took 21 minutes and ended with no overflow. It needed 24 extra iterations to remove
overflow (the base's needed 9), and its wire length is 1,549,715 um against the base's 1,400,427 (+10.7%)::

    M2   72.37%   M3   62.14%   M4   63.71%   M5   42.17%   M6   46.66%   M7   15.70%   (base: 69.79, 58.83, 58.06, 35.18, 39.40, 10.33)

Detailed routing::

    pass            0         1         2         3         4         5
    markers    53,530    10,048     8,565       238         3         0
    minutes        27        40        35        18         4       0.5      2 h 04 min in all, peak 42.0 GB

The base's first detailed routing went 47,961 / 8,730 / 7,222 / 236 / 16 / 10 / 10 / 0 in 99 minutes. The ECO's
routing session wrote its database and ended without the crash that the base's route stage saw.

The routing thus closes the ECO's routing miss of eco-2.

Route stage
-----------

Hold on the ECO's extracted parasitics, one corner a session, against the 6 ps margin::

    hold: eco at fast: worst -39.17 ps, 262 endpoints below 6.0 ps
    hold: 262 endpoints take 267 delay cells at fast, 0 stay below zero; worst now 6.01 ps
    hold: eco at slow: worst -13.67 ps, 7 endpoints below 6.0 ps

The base left +6.0 ps at FF and +21.3 ps at SS with the same cells. The misses lie on short paths between
flip-flops (196 data and 27 scan inputs, such as ``u_half1.u_compact.stage1_pc[14]``) and at macro inputs (38), so
they most likely come from the clock: taking up every wire took up the clock nets' too, and new routes move the
arrivals at the flip-flops, while the tree's cells stayed. The arrivals were not compared with the base's. From
f5d5702 on, the ECO keeps the clock nets' wires as the base routed them and routes every other signal net again;
that has not run.

The session that was to place and route the delay cells (flow/hold_route.sh) crashed with signal 11 as it started,
inside a Tcl command's creation, before it had read the database; the make stopped there. The second make of the
command line (``make -f eco/Makefile signoff``) then began the route stage again, and was stopped, since the
session's time was ending. The ECO's route stage, its check, its sign-off and its views had
not finished, so none of their figures is known.
