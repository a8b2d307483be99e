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

Detailed routing ran on twelve threads, as for route-4, and ended with no marker after 81.5 minutes. Its first passes
took about 20 minutes each, against about 10 on the frozen RTL's design, and the router's memory peaked at 47.6 GB,
at the machine's limit of 49.5 GB, with nothing else running::

    [INFO DRT-0199]   Number of violations = 47471.     (pass 1; route-4: 31,840)
    [INFO DRT-0199]   Number of violations = 7165.
    [INFO DRT-0199]   Number of violations = 192.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 14:36:06, elapsed time = 01:21:31, memory = 43225.13 (MB), peak = 47626.63 (MB)

A later run of this design must route on fewer threads to keep room in memory, which the requirements ask for.

Timed against the parasitics extracted from the routes, in the swap stage, which made no swap in this build::

    swap: routed: setup -320.4 ps (TNS -2038456.6 ps) at SS, hold 1.4 ps at FF, 0 slew violations

Setup is 105 ps worse than the placement estimate of cts-8 (-215.2 ps): the extracted wires of C1's broadcast to the
twelve heads carry more capacitance than the estimate gave.

Route stage
-----------

The route stage mends hold one corner a session and routes the changed nets again::

    hold: swap at slow: worst 22.43 ps, 0 endpoints below 6.0 ps
    hold: swap at fast: worst 1.42 ps, 27 endpoints below 6.0 ps
    hold: 27 endpoints take 27 delay cells at fast, 0 stay below zero; worst now 6.17 ps

Its detailed routing on twelve threads reached 47.4 GB in its first pass and was killed by the kernel for want of
memory (pass 1 at 90%, 327 markers). The stage now routes on eight threads and was run again from its start. On eight
threads the routing peaked at about 47.2 GB and ended with no marker after 62 minutes (392, 327, 327, 28 and 0 markers
in its passes), so fewer threads saved little memory: the router's own copy of the design takes most of it. The
timing of the routed result, one corner a session against its extracted parasitics::

    hold: route at fast: worst 6.12 ps, 0 endpoints below 6.0 ps
    hold: route at slow: worst 22.40 ps, 0 endpoints below 6.0 ps

The project's target check on the routed database (checks/target_check.py, run by hand on route.odb while the stage's
stream was written; its planted-fault half, run next on this build's clock-tree database, failed all six items as it
must)::

    PASS  utilisation: 66.5% (20068 um2 of cells and taps over 35238 um2 of core less 5062 um2 of macros), planned 50%, limit 70%
    PASS  slvt_share: 2010 of 144323 standard cells are SLVT (1.4%), limit 35%
    PASS  keepout: 0 cells and 0 M1 to M4 shapes in the keep-out (34.0, 71.8) to (46.0, 83.8) um
    PASS  pins: 875 ports on their planned edges, 32 buses in index order, ig0 and ig1 in one order
    PASS  cell_count: 119743 logic cells, -0.2% from the planned 119968, tolerance 10%
    PASS  clock_tree: clk insertion 385.5 ps (limit 450), skew 94.4 ps (limit 100); ring_clk insertion 58.9 ps (limit 1000), skew 3.8 ps (limit 200); slow corner, parasitics extracted from the routes

The scan shift simulation on the routed netlist passed every chain (chains 0 to 7 of 2,516 and 2,517 flip-flops,
chain 8 of 45, 20,179 in all, no mismatch), and the swap stage's guard test stopped on a resized and on a moved cell
as it must.

The stream (build/flow/route.gds) was written, and ``signoff run signoff/rcu.toml`` judged the result (run
signoff-5).
