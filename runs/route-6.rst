Route of place-12, second build
===============================

The RTL of 9cbef51 was built again from an empty build folder, in a clean checkout, with ``make signoff
SIGNOFF_ARGS=--record``. Synthesis, floorplan, grid and placement gave the same database as place-12 (setup -110.1 ps
at SS, 68.8% utilization, 119,743 logic cells), since every stage runs at a pinned thread count.

First attempt (flow of 9c8946b)
-------------------------------

Detailed routing on twelve threads, with the C library's allocator, grew to 47.0 GB in its second pass and was killed
by the kernel for want of memory (the machine has 49.5 GB)::

    [INFO DRT-0199]   Number of violations = 47471.       (pass 1)
        elapsed time = 00:16:48, memory = 46993.39 (MB).  (pass 2, killed)

Pass 1 grew from 5.4 GB to 40.9 GB while its workers ran, and did not give the memory back between passes.

Second attempt (flow of bf0406d)
--------------------------------

Three changes, each judged before this run:

* The routing stages run with jemalloc (Debian's libjemalloc2, loaded by ``LD_PRELOAD`` in flow/Makefile and
  eco/Makefile), which returns freed memory.
* The clock-tree stage moves a flop that the tree builder leaves on a branch net to the nearest leaf of that branch.
  It moved one flop, u_half0.head_level_mask[386], from a branch that drives thirteen leaf buffers; that pin saw
  77.6 ps of clock slew at TT in signoff-5 against 60. The tree stage then read -215.2 ps of setup at SS, as cts-8.
* The swap stage swaps L cells on the paths that miss to their SL twins in three timed rounds, worst first, under
  30% SL, in place of the resizer's swap sequence, which times the whole design after each move. Tried on place-12's
  placed database (ideal clock, wires estimated from placement), two rounds swapped 29,557 of 143,244 cells (20.6%)
  and took setup at SS from -365.0 ps to +12.4 ps in 38 seconds.

Global routing ended with no overflow (M2 69.8%, M3 58.8%, M4 58.1% used) and its stage report read -226.3 ps of
setup at SS. Detailed routing on twelve threads peaked at 41.6 GB, against 47.6 GB in route-5, and its memory fell
between the workers' batches (from 40.9 GB to 22.1 GB within pass 1).

Detailed routing ended after 90.8 minutes. The swap stage, against the parasitics extracted from the routes::

    swap: routed: setup -333.6 ps (TNS -2115801.4 ps) at SS, hold 0.6 ps at FF, 17 slew violations
    swap: round: 62090 L cells below the margin, the worst 25750 swapped to SL
    swap: after the round: setup -204.5 ps (TNS -952945.5 ps) at SS
    swap: round: 29180 L cells below the margin, the worst 12875 swapped to SL
    swap: after the round: setup -204.6 ps (TNS -816511.3 ps) at SS
    swap: round: 10727 L cells below the margin, the worst 4291 swapped to SL
    swap: after the round: setup -204.6 ps (TNS -789144.4 ps) at SS
    swap: 44935 of 149787 standard cells are SL (30.0%)

The first round took 129 ps off the worst path; the later rounds did not move it, so what is left on the worst paths
is in cells that keep their flavour (flip-flops, whose library has no SL twin here) and in wires. The next
changes are the RTL change that the specification names (Decisions in C1) and swaps at placement, ahead of the tree,
so that repair works from the faster cells. Hold repair at FF then took 10 delay cells (worst 0.62 ps before, 6.01 ps
after, estimated); at SS no endpoint was below the margin.

At the time of this record the route stage's routing, the stream and sign-off of this build had not finished; their
figures are not known.
