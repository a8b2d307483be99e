Bench cases for the restructured C1
===================================

The RTL of commit 65ba743, with C1 restructured (run logic-1), draws other mutants than bench-5. On that RTL and the
bench-5 testbench (main at 2c878cb), ``signoff run signoff/rcu.toml --only lock,design,bench,mutants,coverage -j 2``
passed every bench run and both bars, with four survivors::

    PASS  mutants      2 of 2 items passed, 569 s
    93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

* 8: bit 15 of a spill-out queue slot written from half 0 held at 1. Every word that waited in the queue in
  ``backpressure`` had all 32 threads, and no word of half 0 with thread 15 clear waited in it in any run;
* 26: one bit of X lost in a transfer's R and copy masks in half 1, the survivor of bench-5, which cannot change the
  ports (the verification plan, Results on the changed RTL);
* 91: a pop of exactly three levels in half 0 that marks the new top as arriving even when its copy is known. No run
  popped three levels onto a known copy and then sent a result of the warp before a top fill could land;
* 98: local warp 10 of half 0 counting as having a sequencer job in flight whenever any job of its half is in its
  fourth stage, the control survivor of bench-5. No run held warp 10 to an exact latency while its job waited.

The testbench gained the cases below. Each was first run against its mutant, written into a copy of the RTL under
``build/`` with the bench compiled there, and failed it, while the same bench on an unchanged copy passed.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - mutant
     - failure on the mutant
   * - ``backpressure``
     - half 0 runs the stream again with threads 15 and 31 out of its mask while ``spill_out_ready`` is at 200 per
       mille, so its words leave from the queue
     - 8
     - a spill word with mask 7fffffff against 7fff7fff
   * - ``worst_latency``
     - three BREAKs empty b0, b1 and b2 and the last pops them at once onto copy 2, with the BSYNC of b7 right behind
       it, timed, in warps 2 and 18 (``break_collapse_latency``)
     - 91
     - the BSYNC's group 12 cycles after it, against 6
   * - ``worst_latency``
     - the depth-4 cascade in every warp of both halves at once, with a front end of four cycles, each launch held to
       16 cycles (``queued_cascade_latency``)
     - 98
     - warp 10's group 19 cycles after its EXIT, against 16

In the queued case the twelve EXITs of a half are accepted on consecutive edges in warp order and the top jobs start
two cycles apart, so each job starts while the one two places ahead is in its fourth stage. The group of local warp k
leaves 15 + 2k cycles after warp 0's EXIT, which the rule of ``result_to_issue_max`` counts as 15 cycles for warps 0
to 9 and 16 for warps 10 and 11. The count rests on the lockstep: with the run's front end drawn from 4 to 8 cycles
instead, an unchanged copy gave up to 21 cycles, within the specification's bound under contention, so the launches
set their own front end of four cycles. In its first form, in half 0 alone and with the run's front end, the case
passed on the unchanged copy with front ends of 3, 4, 5 and 6 cycles and at three start cycles, and failed on mutant
98 in each of them.

A timed warp 10 that needed its copies filled between pops while the other warps of its half kept the sequencer
busy was tried first. It caught mutant 98 only at some start cycles and, with two fills to a pop, met a wait on the
unchanged copy at others, since its own pop could drop the second fill. It was not kept.

The mutation of 26 was written for every warp of both halves and left every one of the twelve runs passing, as the
argument in the verification plan says it must.

The run with the cases, with its own ``--out``::

    PASS  bench        16 of 16 items passed, 69 s
    PASS  coverage     3 of 3 items passed, 74 s
    PASS  mutants      2 of 2 items passed, 381 s
    96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - bench-6
   * - mutants, all modules (85%)
     - 28 of 30
     - 29 of 30
   * - mutants, control logic (70%)
     - 18 of 20
     - 20 of 20
   * - line and branch coverage (90%)
     - 99.3%, 99.6%
     - 99.3%, 99.6%
   * - the twelve runs, seconds of simulation
     - 1.4
     - 1.2

The other goals are unchanged: ``results_per_cycle`` and ``groups_per_cycle`` 2.0000, ``result_to_issue_max`` 6, 6
for every case of worst_latency up to depth 3 and for ``break_collapse_latency``, 15 for depth 4 and 16 for
``queued_cascade_latency``. The simulation times are the sums of the runs' wall times in sign-off's logs. The
reference model's tests and the image check (``make model``, ``python3 model/generate.py --check``) pass. The
gate-level runs and the rest of sign-off were not run.
