Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, and again later from the plan alone. Each
finding below has its failing case, its severity, the fix, and the test or run that covers it. The second group
(R1 to R6) came from the later reading of the plan, and the third (T1 to T8) from a reading of the changed
architecture against the requirements and the plan alone. "Covered by" names the bench run or flow run, and the state of
that run is given in the README's results table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A BSYNC that empties the pending mask needs a barrier read and an exit read before the reconverged path can
       issue, so the group leaves at t+8 or t+9 and I0 can issue a stale mask.
     - serious
     - The head keeps the reconvergence mask beside the pending mask, and C1 forms the reconverged path from flops.
     - run workload (``result_to_issue_max``, 6) and the if/else warps of run branches, which check the mask of every
       reconverged group
   * - DR2
     - Two reconvergences in one half at t and t+1 need barrier, exit and wait reads on one read port each.
     - serious
     - The reconvergence mask removes the barrier read from the common path. A refill sequencer per half orders the
       remaining reads behind queued writes, C2 commands first, and the refill-busy interlock covers its delay.
     - run branches (burst of reconvergences in half 0); the model's access counts for every run
   * - DR3
     - After an early EXIT, a WARPSYNC with the full mask empties the pending mask only when the refill returns, and
       no path is left to end.
     - serious
     - The test reruns after every refill. A WARPSYNC whose live threads lie within the arriving path passes at once.
       An empty reconverged path is popped without a push.
     - run warpsync (full mask on a converged warp, and after an early EXIT)
   * - DR4
     - A BMOV into a spilled barrier bypasses the head masks, and a BSYNC can overtake it.
     - serious
     - ``spill_in_`` is applied by the half's C1 as a head operation and reloads both masks when it fills the top's
       barrier. Reconvergence needs a valid barrier. A transfer is applied before any later result of its warp.
     - run spill (the nested BMOV case of reference section VI-A, both arrival orders)
   * - DR5
     - BSSY followed at once by BRA stalls the port while the new top's masks load.
     - serious
     - BSSY sets both head masks to the top mask with no memory read.
     - run workload (``results_per_cycle``, 2.0000) with BSSY and BRA back to back
   * - DR6
     - Head flops behind an idle warp's clock gate miss the reset, and keep an old path.
     - serious
     - The synchronized core reset is ORed into every head clock-gate enable.
     - run core_reset (reset in mid-traffic); the four-state Icarus run
   * - DR7
     - Under ``spill_out_`` backpressure, BMOV_OUT results already past C0 overflow the spill-out queue.
     - serious
     - A credit is taken when C1 applies a BMOV_OUT, C1 holds a BMOV_OUT while fewer than two credits are free, and
       the port's ``crh_ready`` falls behind it. Taking the credit at the port lost words, because the registered ready
       let up to eight BMOV_OUT in against four credits.
     - run backpressure (``spill_out_ready`` held low under a stream of BMOV_OUT)
   * - DR8
     - When every thread of a barrier region exits, the last EXIT pushes a path with no threads.
     - serious
     - An empty reconverged path is popped without a push and the test repeats. A warp retires with one
       ``igh_retire`` group when both stacks are empty.
     - run exits (every thread exiting inside nested regions, then a LAUNCH of the same warp)
   * - DR9
     - A pair returns two results, so a half of paired warps issues only half a group a cycle in a closed loop.
     - serious
     - Each port keeps the rate of one transfer a cycle as its capacity, and the closed-loop rate 2/(1+p) is stated
       as a property of the interface.
     - runs workload and pairs (``results_per_cycle``, ``groups_per_cycle`` and the closed-loop rates)
   * - DR10
     - Hold at the 1,156 macro inputs needs two to five buffers each, which the plan did not budget.
     - minor
     - The buffers are in the cell and channel budgets, and the macro clock pins hang on the register tree.
     - routed hold at FF in the first full pass, with the channel utilization (not run yet)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A warp launched with 16 threads reaches WARPSYNC 0xFFFFFFFF. The missing threads never count as exited, so
       the pending mask never empties.
     - serious
     - LAUNCH writes the inverse of its mask into the exit row. Only the wait row has a clean bit.
     - run warpsync (partial-warp WARPSYNC)
   * - R2
     - A barrier allocated by hardware for WARPSYNC can be overwritten by a compiled BSSY of the other path, which
       leaves the WARPSYNC entry without a mask.
     - serious
     - WARPSYNC names its barrier in ``crh_barrier``, assigned and spilled by the compiler like BSSY's. There is no
       hardware allocation.
     - run warpsync (WARPSYNC with a BSSY and BSYNC on another barrier in the other path)
   * - R3
     - A BREAK empties the pending mask while its path runs, and a divergent BRA then needs two split pushes in one
       operation.
     - serious
     - The reconvergence test also runs after BREAK, and the reconverged path goes below the running top, so every
       operation pushes at most one split entry.
     - run branches (BREAK followed by a divergent BRA)
   * - R4
     - After an EXIT of every thread in a nested region, the outer level's masks must be read before it can
       reconverge, so the next group leaves about eleven cycles after the result.
     - serious
     - The head keeps three copies of the levels below the top, and C1 pops up to four levels in one cycle (T5).
     - run exits, which prints ``exit_cascade_latency`` (6 cycles), and run worst_latency (6 cycles at one, two and
       three levels)
   * - R5
     - A core reset shorter than a ``ring_clk`` period is missed by the ring side, which keeps a stale acknowledge.
     - serious
     - Each domain's reset request is held until the other domain acknowledges it, and the handshakes stay idle
       until then.
     - run short_resets (resets of each domain at several phases, of the specified minimum of two cycles)
   * - R6
     - Internal tests after refills take C1 slots from ``crh_``, so nested regions cut the result rate to 1.33 a
       cycle.
     - serious
     - The refill writes the head through its own port, and asks for a C1 slot only when the loaded pending mask is
       already empty. Nested regions are part of the workload.
     - run workload with nested regions (``results_per_cycle``, 2.0000)

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 30 28

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A ``spill_in_`` transfer is applied through the fill port at the edge at which C1 applies a BSSY of another
       warp of the same half, or ahead of a BSSY or BREAK of its own warp. Both barrier writes reach the half's
       barrier file two cycles later, and the file has one write port, so one of them is lost.
     - serious
     - The transfer's word goes to a write register of its own beside the barrier file, which takes the write port
       in a cycle without a C2 write. While it holds a word, no other transfer is applied, an operation of its warp
       that writes or reads a barrier word waits in C1, and the sequencer reads no level of that warp. After three
       cycles of waiting, C1 holds back barrier writes for one cycle, so the word waits four cycles at most.
     - run spill: transfers between BSSY and BREAK of other warps, and the cases feed and churn, in which six warps
       of half 0 keep a transfer offered on ``spill_in_`` in every cycle, each followed at once by a BSSY or a
       BMOV_OUT of its own warp, while the other six send BSSY and BREAK back to back
   * - T2
     - A BSYNC of a warp whose top is arriving waits in the C1 register. Its predicates were formed when it entered
       C1, before the top's header and R were loaded. The top refill lands while it waits, since the fill rule only
       excludes edges at which a result enters C1, and the BSYNC is then applied with a test outcome of the old head.
       It can reconverge the new top before its other threads arrive. The same holds for a BRA waiting for its top
       count, an operation waiting for the split second, and a clipped BRA, BREAK or EXIT, whose predicates used the
       unclipped mask. The Waits table and the statement that no result meets a fill that its predicates did not see
       disagree.
     - serious
     - C1 forms every decision from the head that it reads in its own cycle, and C0 forms only the mask's thread
       counts, so a result that waits reads the head again in each cycle and sees every fill. A clipped result is
       applied in the next cycle with its counts formed again from the clipped mask.
     - run same_warp (``crh_ready`` never low with a result offered) and its wait cases, each with a front end of
       one and of two cycles: count (a diverging BRA right behind an early LAUNCH), pending (the first result of a
       path while its warp's top is read from memory and then behind the internal test that the fill asks for) and
       queued (a BSYNC behind a top fill that waits for three other warps' fills). The waits behind a transfer are
       in run spill (T1, T3), clipping in run malformed and the spill-out credits in run backpressure. In case
       refill an eager front end sends a BREAK right behind the BSYNC that pops the split stack, so the BREAK waits
       for the arriving second entry
   * - T3
     - A BSSY of warp w waits in the C1 register because w's top is arriving, and a BMOV in of w is accepted in the
       next cycle. The transfer's word less X, its test and its effect on R and the copies are formed in C0 from the
       head before the refill and the push, and it is applied after both, so it sets R and the copies for a level
       that is no longer the top. Applying a transfer ahead of a later result in C1 also needs a select from the
       transfer register on R, the barrier bits and the copies at the start of C1, which the depth count under
       Predicates leaves out.
     - serious
     - A transfer forms its values from the head in the cycle before it is written through the side port, and is
       written only at an edge at which C1 does not write its warp, after every earlier result of its warp and never
       while its top is arriving. A later result of its warp waits in C1 until it is written and then reads the
       restored head, so C1 reads no transfer register.
     - run spill, cases stale and fresh (a BSSY and a BMOV in of the old top's barrier in consecutive cycles, with
       the top arriving after four BREAKs and without), and run worst_latency (BMOV in then BSYNC, 6 cycles)
   * - T4
     - A reconvergence with threads leaves a run of two levels, and the next header waits behind the half's top
       refills. The reconverged path's first EXIT (at t+12 with a four-cycle front end) lets the enclosing level join
       the run, so a scan is needed as well. The sequencer holds one job per warp and the newer one replaces the
       older, and a scan starts at entry D-1-n, below the next level. The next header is never read, and the next
       reconvergence leaves the top arriving with no job to fill it, so the half's C1 waits for ever.
     - serious
     - The sequencer keeps no queue of jobs. In each cycle it derives a job from the heads (an arriving top, then the
       shallowest copy that is not known), so no need can be lost. A job whose warp pushes, pops, writes a barrier
       word or takes a transfer after it started is dropped at its fill and derived again from the head.
     - runs spill and warpsync, which load levels from memory, and run exits, cases deep and twice: nine warps of
       half 0 nest six levels and pop them one at a time, while warp 9, with a front end of one cycle, reconverges
       two levels about six cycles apart and then exits part of its threads
   * - T5
     - The last case of the exits table gives the group at t+13 without contention. With contention its top refill
       waits for up to 11 other top refills at 24 warps and 15 at 32, which gives about t+24 and t+28 before C2's
       reads, and the specification states no bound. The case is reachable in normal traffic, because a scan has the
       lowest priority and, in a burst of reconvergences in one half, lands later than the ten cycles in which the
       reconverged path can run and exit. This misses the requirement's eight cycles, and the statement under
       Pipeline and latency that every operation that ends a path meets six cycles disagrees with the table.
     - serious
     - The head keeps three level copies, so C1 pops up to four levels in one cycle, and every case of the exits
       table up to three emptied levels inside a level with threads gives its group at t+6. Copy fills go shallowest
       first across warps, and a warp whose top is arriving has its fill and its rows first. A collapse past the
       copies, or onto a copy not filled yet, still gives t+14 without contention and t+36 at 24 warps (t+44 at 32);
       the specification derives the bound and the case stays in the pending list.
     - run exits (``exit_cascade_latency``, 6) and run worst_latency (6 at one, two and three levels, and
       ``exit_cascade_latency_depth4``, 15, for five levels of which the four innermost empty at once). The launch is
       held to 15 cycles: t+14 and the cycle in which the EXIT's exit row is written back, since no top job starts
       while its warp's exit row is marked (Sequencer)
   * - T6
     - The specification drops the two wait and exit files (fakeregfile_32x46), so the unit has 14 macros. The
       requirement lists 16 macros with the wait and exit masks in 2 x 32x46 two-port, and the binding architecture
       lists the same memories, the file in each half's outer macro column and 5,061 um2 of macros. The departure is
       listed in the specification but not resolved.
     - serious
     - The 16 macros stand. The wait and exit file of each half is the store of record of W and X: C1 marks each row
       it changes, a writer puts the head's copy back into the file one row a cycle, and the sequencer reads the exit
       row for every level it loads and the wait row for a top, forming the loaded masks and the top's test from
       them. The head keeps copies of W and X for C1.
     - the floorplan check in CI (macro count, columns and orientation against the architecture); the model's access
       counts, in which runs spill and warpsync read the file (24 and 29 reads)
   * - T7
     - The run is defined by barrier masks less X equal to R, but an EXIT joins the enclosing level when E lies
       within R. After a WARPSYNC first subset whose mask N covers more than the old top's R, E is the old R and lies
       within the new R from the first EXIT on. The level then joins the run, and a later reconvergence with threads
       gives it the WARPSYNC's R instead of E, against the run's definition.
     - minor
     - No longer applies: the run of levels with R's mask is gone, and each level copy keeps its own mask, so no
       level takes another's mask.
     - run warpsync, case inside (a WARPSYNC of the whole warp inside a region over the lower half as the first
       subset, an EXIT of two threads of the upper half, and the rest of the upper half as the later subset)
   * - T8
     - The specification gives the edge at which the ports open after ``rst_n`` rises, but not the edge at which they
       close after it falls. With a registered ready and the reset synchronizer's delay, a result or a transfer can be
       accepted after ``rst_n`` falls and is then lost.
     - minor
     - The interface specification (Timing and order, Reset) states that a result or transfer can be accepted at
       the first three edges after ``rst_n`` falls and is discarded by the reset, which clears every head at the
       third edge.
     - run core_reset (a reset in mid-traffic, across whose fall both ``crh_`` ports and ``spill_in_`` are offered
       something at every edge that may accept it, all of which the reset must discard)
