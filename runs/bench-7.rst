Transfers against pending tests, held clips and collapses past the run
======================================================================

Three faults of the RTL were shown by directed cases, each written into the bench before its mend and run against
the RTL of 2b5fd55 (or d2ae84d, which differs only in documents and the testbench's WARPSYNC rule below). The
merged RTL of 0cda6b3 carries all three mends and the write-bus gates of place-15.

.. list-table::
   :header-rows: 1

   * - fault
     - case (run)
     - before the mend
     - after
   * - a transfer entering C1 as a top fill asked for an internal test was applied ahead of the test, to the level
       that the test was to pop
     - ``spill``, hold case: a save and restore of barrier 0 around nested regions while the other path's EXIT
       collapses past the copies, the transfer 1 to 12 cycles after the group, warps 0 and 16
     - ``error: ig0 group of warp 0: pc 0x1818, expected pc 0x1817 mask 00000200``; latencies 1, 2, 3, 4, 6, 8, 10
       and 12 fail in both halves
     - passes
   * - a result held for its warp's arriving top was clipped against the old, empty top
     - ``same_warp``, clip and cut cases: a BRA or BREAK of the waiting thread sent 1 to 6 cycles after the EXIT
       that reconverges it (the new ``ahead`` flag of the program language), warps 0 and 16
     - ``error: ig0 group of warp 0: pc 0xb28d, expected pc 0xb28e mask 00080000``; the cut case recorded a
       malformed result (STATUS 8002 and 8102 against 8000)
     - passes
   * - each empty level past the copies cost a top fill and an internal test
     - ``worst_latency``, ``deep_collapse_latency``: four to seven empty levels past b0, both halves, at most 15
       cycles; ``empty_run_latency``: eight empty levels with nothing below, at most 8
     - ``error: warp 4: group 26 cycles after its result, more than the launch's 15``
     - 15 at every depth, 6 for the eight levels

Measured on copies with the limits raised, the collapse took 15, 26, 37 and 48 cycles at four to seven levels before
the mend and 15 at each after it, at 24 and 32 warps. ``exits`` and ``warpsync`` gained the cases that must not
collapse early (a run level with a thread outside the exiting path, a barrier reused inside the run, a spilled
barrier, a BMOV in whose threads stay, a BREAK out of a copy's barrier before a partial EXIT, a WARPSYNC level and an
overflow), and a five-level collapse in every warp of a half behind a transfer to an unused barrier. Each of those
cases was seen to fail with the rule that it targets taken out of a copy of the RTL, except the kind test, which no
input can reach (a WARPSYNC level always holds threads outside the running path).

The testbench held a WARPSYNC's group to t+8 where the specification gives t+6; its timed rule and the eligibility
of ``groups_per_cycle`` now use six cycles after every path-ending result, and every run passes.

Sign-off's function checks on 0cda6b3 (``signoff run signoff/rcu.toml --only bench,mutants,coverage -j 4``)::

    PASS  bench        16 of 16 items passed, 68 s
    PASS  coverage     3 of 3 items passed, 75 s
    PASS  mutants      2 of 2 items passed, 284 s
    lines 99.65%, branches 99.79%; mutants 29 of 30 (96.7%), control logic 20 of 20
    note: survivor 25 (all): rtl/rcu_result_stage.sv:368: bit 2 of 'head_exit_mask[w] & {32{spill_warp_select[w]}}' stuck at 0

The survivor is the lost bit of X in half 1's transfer that the verification plan explains (Results on the changed
RTL). An earlier draw on the branch of the collapse's mend had one more survivor, in the head file's end of the run
on a transfer; the five-level collapse behind a transfer to an unused barrier catches it (23 cycles against 16).

``make bench-32`` runs the twelve programs on the RTL built with 32 warps against images generated for 32 warps;
on 0cda6b3 all twelve pass (37 s), and ``make bench-32-fails`` sees ``branches`` fail on an image with one expected
group moved. At 32 warps the workload gives 1.9998 results per cycle and a result-to-issue maximum of 7, from two
BMOV_OUTs held for spill-out credits, a wait that the specification lists. The four-state run passes.

Five more cases of the run (8299986) were each seen to fail with a fault written by hand into a copy of the head
update, or were already caught by another case: a copy moved into memory before the sequencer read it (known bits left
out of the join test: ``exits`` hangs in warp 23; warp 7 of the same case does not reach the unknown copy), a depth-6
collapse after a thread exited early (exited threads left out of the join test: 37 cycles against 15), the top on a
barrier of the run (the top's barrier left out of the pop test), a BREAK out of a level that only memory holds, and
the run's barriers reopened after it pops. The bench, the bench at 32 warps and the function checks passed again on
8299986 with the same coverage, mutant figures and survivor. No case catches the run's end on a transfer in C1 taken
out by hand (the ``c1_spill`` term of the head update), and its end through the side port was not tried; the
specification requires both, and the mutant draws did not reach them.

Not run here: gate-level simulation and the bench on the routed netlist, which sign-off runs on the layout.
