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

The routing thus closes the ECO's routing miss of eco-2. The ECO's route stage, its check, its sign-off and its views had
not finished, so none of their figures is known.
