I/O-budget and bus-move ECO on the route-4 database
==================================================

``make -f eco/Makefile all`` (branch state of commit 3baa6a0, four threads) ran on copies of the route-4 database,
its extracted parasitics and its synthesized netlist. The first attempt reached detailed routing and was stopped
there, to keep memory for the sign-off run of signoff-4 beside it. The second attempt gave::

    eco: 1983 clock tree cells held
    eco: 532 issue-group pins on the east edge, 532 port buffers beside them
    eco: setup 20.8 ps at SS after repair, estimated from placement
    eco: 541 cells added, moved or resized
    eco: 1085 nets to route again

The issue-group pins moved to the east edge in their order, each port buffer beside its pin, and repair at the new
budgets (55% on the ``cr`` inputs, 50% on the ``ig`` outputs) left +20.8 ps at SS by the placement estimate, with
the clock tree held. The 541 changed cells are 0.5% of the base's 104,090 standard cells in its stage report, against the 4% limit, but the
ECO's own check, which counts added and moved standard cells and matches the clock network one for one, runs only on
the routed ECO database.

The ECO's detailed routing, its hold stage, the check with its planted faults, the views and ``signoff run
signoff/rcu_eco.toml`` had not finished when this record was written, so the ECO revision has no routed figure and is
not signed off.
