I/O-budget and bus-move ECO on the base of signoff-7
====================================================

``make -f eco/Makefile`` ran on the routed base database of signoff-7 (RTL of 9cbef51) and its extracted parasitics.
The placement step (eco/eco.tcl, four threads, 7 minutes) ran at a68c3b2 in a second clone, whose copy of the base
database and parasitics was byte for byte that of the build; its stamp and database were then taken into the build,
where the make of ``make signoff`` found them up to date and went on with the routing (c3865d7, routing wrapper of
a68c3b2).

Placement and repair
--------------------

::

    eco: 2731 clock tree cells held
    eco: 532 issue-group pins on the east edge, 532 port buffers beside them
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
    [INFO RSZ-0051] Resized 71 instances: 41 up, 0 up match, 0 down, 30 VT
    eco: setup 19.9 ps at SS on the interface paths after repair, estimated from placement
    eco: 579 cells added, moved or resized
    eco: 1138 nets to route again

The issue-group pins moved to the east edge in their order, two tracks apart on M4 from 3.08 um above the die's south
edge, so the 532 pins fill the lowest 51 um of the edge. Each port buffer moved beside its pin, and repair at the new
budgets left +19.9 ps at SS by the placement estimate, with the clock tree held. The 579 changed cells are 0.4% of
the base's 144,387 standard cells (taps, fill and decap cells excluded), against the 4% limit; legalisation moved no
cell more than 3.1 um. The ECO's own check, which counts the cells and matches the clock network one for one, runs on
the routed ECO database and has not run.

Routing
-------

The changed nets were routed pass by pass (flow/route_steps.tcl, eight threads, jemalloc): one incremental pass for
the nets without wires, with every other wire held, then passes that repair markers only::

    pass 1 (incremental)   34 minutes   20,731 markers   peak 40.7 GB
    pass 2 (markers)       stopped at 60% after 36 minutes, 15,776 markers

Every issue-group output leaves its flip-flop where the base placed it, beside the south edge under its own half's
compaction logic, and now runs to the east edge: the 266 outputs of half 0 cross the whole die, and all 532 end in the
lowest 51 um of the east edge. With the base's wires held, the first pass found no room for many of them, and the
passes that repair markers move only wires near a marker, a clip at a time. The second pass had taken the markers from 20,731 to
15,776 over 60% of the die in 36 minutes, about a quarter, so at that rate the routing would have needed several hours
more. It was stopped there, to free the memory for the base's hand-off views, and the make went on with them.

The ECO revision therefore has no routed database from this run: its check, its sign-off and its hand-off views did
not run, and none of their figures is known. The next attempt gives the moved buses room before routing rather than
after it: global routing of the changed nets with the base's other wires taken up in the lower east quarter, so that
the router places both together, or a full detailed routing of the ECO database from new guides (99 minutes for the
base on twelve threads); and the pins spread over more of the east edge in the same order, which the requirements
allow, since they fix the order and not the pitch.
