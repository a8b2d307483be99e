Route of place-12
=================

The clock-tree database of cts-8 (RTL of 9cbef51, flow of a704314) went through global routing, detailed routing, the
swap stage and the route stage in the build folder of place-12, each stage from files of that commit.

Global routing
--------------

Global routing ended with no overflow, at 1,394,720 um of wire::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              403578        280137           69.41%             0 /  0 /  0
    M3              977313        569644           58.29%             0 /  0 /  0
    M4              816347        467648           57.29%             0 /  0 /  0
    Total          4153941       1903265           45.82%             0 /  0 /  0

No setup move was made at global routing (the flow's limit is zero for this build, see cts-6), and hold repair and
the fill followed. The stage report, with wires estimated from placement, reads -215.2 ps of setup at SS and -8.5 ps
of hold at FF, 19,909 um2 of standard cells and 144,296 cells.

Detailed routing
----------------

Detailed routing ran on twelve threads, as for route-4. Its first passes took about 20 minutes each, against about 10
on the frozen RTL's design, and the router's memory reached 48.4 GB, at the machine's limit of 49.5 GB, with nothing
else running::

    [INFO DRT-0199]   Number of violations = 47471.     (pass 1; route-4: 31,840)
        Completing 50% with 5502 violations.            (pass 4)

A later run of this design must route on fewer threads to keep room in memory, which the requirements ask for.
