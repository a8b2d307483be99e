Bench of the changed architecture
=================================

The RTL was changed after the freeze for the causes listed in the specification (RTL freeze): decisions formed in C1
from the head that it reads, copies of W and X in the head with the wait and exit file written back from them, BMOV
in through a side port of the head file, three level copies below the reconvergence top with a collapse of up to four
levels in C1, and a sequencer that fills the copies in the background. The frozen RTL and the changed RTL were run
through sign-off's bench (``signoff run signoff/rcu.toml --only lock,design,bench -j 4``) on the same testbench and
images. The model's images did not change with the model's new rules.

On the frozen RTL, two runs failed::

    fail run/test=same_warp: BENCH FAIL, after: error: crh_ready low in 262 cycles with a result offered
    fail run/test=worst_latency: BENCH FAIL, after: error: a group left 31 cycles after its result, more than 8

On the changed RTL every run passes::

    PASS  bench        16 of 16 items passed
    figures: bench_results_per_cycle=2 bench_groups_per_cycle=2 bench_result_to_issue_max=6

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL
     - changed RTL
     - goal
   * - ``results_per_cycle`` (workload)
     - 1.5138
     - 2.0000
     - at least 2.0
   * - ``groups_per_cycle`` (workload)
     - 1.3934
     - 2.0000
     - at least 2.0
   * - ``result_to_issue_max`` (workload)
     - 22
     - 6
     - at most 8
   * - ``closed_results_per_cycle``, ``closed_groups_per_cycle``
     - 1.5082, 1.1191
     - 1.9848, 1.4723
     - printed only
   * - ``exit_cascade_latency`` (exits)
     - 22
     - 6
     - printed only
   * - run same_warp
     - fails, ``crh_ready`` low in 262 cycles
     - passes
     - no low ``crh_ready`` with a result offered
   * - run worst_latency: mass reconvergence, BMOV in then BSYNC, exit cascades at depths 1, 2 and 3
     - 8, 12, 15, 23, 31
     - 6, 6, 6, 6, 6
     - at most 8 each

The four-state run (``tb/xcheck/run.sh``) passes with no unknown control output, and fails without the reset, as it
must. Coverage passes (``--only lock,design,bench,mutants,coverage -j 4``). Mutants fail on the final RTL::

    fail all: 66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent)
    fail control: 50 % (at least 70), 10 of 20 caught (0 others proved equivalent)

Two earlier draws on intermediate versions of the RTL gave 70% and 63.3% of all mutants and 50% in control logic.

Most survivors sit in logic that no run reaches often enough to tell a wrong value: the sequencer's fills, job choice
and write-back (ten of the twenty; only runs spill and warpsync read levels back from memory, in a few warps of half
1, and both hang when the sequencer is switched off), internal tests, one bit of a transfer's exit mask, a result
held in C1 behind a test or a transfer, the split refill's interlock, the test of the deepest level copy, and the
pick's match matrix (three, in a unit that did not change). Reset values of head fields behind valid bits survived in
the first draw; those resets were removed, since the fields are written before they are read. The design review lists
the directed cases that would reach the rest (Cases still to be written). The mutants stay in the pending list with
these figures.
