Bench cases for the changed architecture
========================================

The changed RTL passed every bench run and met the goals in run bench-1, but its mutant scores fell short (66.7% of
all mutants and 50% in control logic). The testbench then gained the seven directed cases that the design review's
third group left open, and cases aimed at the mutants that survived them. The RTL did not change, so every run below
draws the same mutants. Each run is ``signoff run signoff/rcu.toml --only lock,design,bench,mutants,coverage -j 3``
with its own ``--out``.

.. list-table::
   :header-rows: 1

   * - run
     - out
     - testbench
   * - bench-2
     - ``build/signoff/m1``
     - the seven cases of the third review (spill feed, churn, stale and fresh; same_warp count, pending and queued;
       exits deep and twice; worst_latency depth 4; warpsync inside; the busy core reset)
   * - bench-3
     - ``build/signoff/m2``
     - internal tests in both halves behind a busy port, six-level nests in every warp, a restored word that holds an
       exited thread, warps at PCs of their own under low ready duty, a WARPSYNC on a level uncovered from its copy,
       the depth-3 cascade in half 0
   * - bench-4
     - ``build/signoff/m3``
     - the eager front end (same_warp refill), a collapse that must stop at a region with threads still in the split
       stack (exits open1 to open3), and six levels of shrinking masks (exits taper)

Bench-2 caught one more mutant of each draw than bench-1::

    fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
    fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent)

Its survivors showed what the runs did not reach. No run of half 0 ever asked for an internal test (only
worst_latency's depth-4 case did so, in half 1), so a test that never ran and a result lost behind a test both
passed. The same_warp cases had used a rotated predicate and missed the collapse they were written for. Copy fills ran
in a few warps only, so a sequencer that never served one warp of half 1 passed. The pick's match matrix was never
asked to keep apart two waiting warps of different PCs. A restored word that holds an exited thread only matters when
the transfer completes the point, which no case did. The split refill's interlock needs a result within three cycles
of a pop, which a front end that waits for each group never sends.

Bench-3 answered all but the interlock and met both bars::

    PASS all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    PASS control: 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

Bench-4 added the eager front end, which the interface allows (a result right behind another of its warp is applied
in the next cycle, whatever the two operations are, except for the listed waits). It catches the interlock mutants,
and the exits cases catch a level test forced to pass and a copy mask overwritten by the side port::

    PASS  mutants      2 of 2 items passed
    93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - bench-1
     - bench-2
     - bench-3
     - bench-4
   * - mutants, all modules (85%)
     - 20 of 30
     - 21 of 30
     - 27 of 30
     - 28 of 30
   * - mutants, control logic (70%)
     - 10 of 20
     - 11 of 20
     - 15 of 20
     - 18 of 20
   * - line and branch coverage (90%)
     - passes
     - 99.4%, 99.2%
     - 99.7%, 99.7%
     - 99.7%, 99.7%
   * - the twelve runs, seconds of simulation
     - not recorded
     - 2.0
     - 1.8
     - 1.5

The goals are unchanged in every run: ``results_per_cycle`` and ``groups_per_cycle`` 2.0000, ``result_to_issue_max``
6, and 6 for every case of worst_latency up to depth 3.

The depth-4 case of worst_latency (five levels, the four innermost emptied by one EXIT) gives its group at t+15 with
nothing else in its half. The specification derives t+14 without contention. The extra cycle is the EXIT's own
exit-row write-back: the EXIT marks the row at t+2, it is written at t+3, and no top job starts while its warp's exit
row is marked, so the job starts at t+4 and the top is in the head at t+9, not t+8. This follows the specification's
own sequencer rule, so the launch is held to 15 cycles and the figure stands in the pending list (collapse past the
copies) beside the requirement's 8. The specification's t+14 is to be corrected.

Four mutants survive, listed in the verification plan (Results on the changed RTL) with the reason each is not
reached. The gate-level runs, which need the routed database, were not run.
