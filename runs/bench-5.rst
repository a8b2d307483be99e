Bench cases for the held-copy RTL
=================================

The RTL of commit cb5a2b3, in which C1 reads a held copy of its head and forms its level tests from flip-flops, draws
other mutants than bench-1 to bench-4. On that RTL and the bench-4 testbench, ``signoff run signoff/rcu.toml --only
design,bench,mutants,coverage -j 4`` passed every bench run but missed the bar over all modules::

    fail all: 83.3 % (at least 85), 25 of 30 caught

Three of the five survivors showed cases that no run reached:

* the reconvergence top of local warp 10 of half 0 held valid. Every warp of half 0 enters a region right after its
  LAUNCH and leaves the kernel by EXIT, so the stale level that the first BSSY pushes is never tested with a barrier
  that is valid, and no warp of half 0 ran a BSYNC with no point;
* the kind of copy 0 of warp 0 of half 0 written as WARPSYNC at every head write. The warpsync kind case sent its
  BSSY and the BSYNC that uncovers copy 0 back to back, so C1 took the copy from its own write and not from the file;
* the copy-2 job choice of local warp 6 of half 1 stuck, so the sequencer starts a job for warp 6 whenever no other
  job is due, ahead of any copy-2 job of warps 7 to 11. No run of half 1 collapsed onto a copy 2 that the sequencer
  had to fill.

The testbench gained the cases below. Each was first run against its mutant, written into a copy of the RTL outside
the repository with the bench compiled there, and failed it: a hang at the watchdog (24), a launch never accepted
(27), a group 15 cycles after its result against the limit of 8 (23), or a wrong group (the control mutants).

.. list-table::
   :header-rows: 1

   * - run
     - case
     - mutant of the draw
   * - ``branches``
     - warps 8 to 11 run the uniform branches and the BSYNC with no point once their burst has retired
     - 24
   * - ``warpsync``
     - the BSYNC of b2 in the kind case ends a path of its own
     - 27
   * - ``worst_latency``
     - the depth-3 cascade after a fifth, inner level has reconverged, in warps 11 and 27
     - 23
   * - ``pairs``
     - warp 25 waits at stale_x beside warp 20 while warp 26 moves on
     - 91 (control)
   * - ``pairs``
     - warps 10 and 1 wait at different PCs behind the filler groups of half 0, and warp 11's LAUNCH at warp 1's PC
       writes the last new top
     - 104 (control)
   * - ``same_warp``
     - the BRA right behind an early LAUNCH takes 8 of 32 threads, and the case runs twice
     - 107 (control)
   * - ``spill``
     - both exit cases in half 0, the late one with a mask of its own in every warp
     - 108 (control)

The first version of the worst_latency case ran in warps 5 and 21. It failed a mutant in which every warp's copy-2
condition was stuck, but passed sign-off's, since that mutant sticks only the condition of warp 6, and warp 5 still
takes precedence over it. The case now runs in the highest local warp of each half.

The control draw's survivors were answered as well. Mutant 104 (the match entry of local warps 1 and 10 of half 0
taking the new row of any warp) had been caught only by the timing of the scatter loops in pairs, and the launch
added for mutant 91 moved the testbench's random draws so that it survived. The case behind the filler groups shows
it whatever those draws are. Mutant 108 (C1 keeping its held copy for a result from the result slot) needs a result
that waits while another warp's transfer takes C1, which only half 1 had, and the two warps' heads must differ, which
equal launch masks hid.

The run with the cases, with its own ``--out``::

    PASS  bench        16 of 16 items passed, 59 s
    PASS  coverage     3 of 3 items passed, 64 s
    PASS  mutants      2 of 2 items passed, 355 s
    93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - bench-5
   * - mutants, all modules (85%)
     - 25 of 30
     - 28 of 30
   * - mutants, control logic (70%)
     - 16 of 20
     - 19 of 20
   * - line and branch coverage (90%)
     - not recorded
     - 99.3%, 99.6%
   * - the twelve runs, seconds of simulation
     - 1.2 (``--only design,bench``)
     - 1.2

The goals are unchanged: ``results_per_cycle`` and ``groups_per_cycle`` 2.0000, ``result_to_issue_max`` 6, 6 for
every case of worst_latency up to depth 3 and 15 for depth 4.

The two survivors over all modules change only logic that is redundant for every input that the interface allows,
and the one left in the control draw can only delay a fill, as the verification plan explains (Results on
the changed RTL). The gate-level runs were not run.
