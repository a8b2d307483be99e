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
