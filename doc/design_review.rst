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
     - run workload (``result_to_issue_max``, open at 19) and the if/else warps of run branches, which check the mask of every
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
     - run workload (``results_per_cycle``, open at 1.8855) with BSSY and BRA back to back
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
     - Not fixed. The specification states the case, and it is listed as open.
     - run exits, which prints ``exit_cascade_latency`` (14 cycles, open)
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
     - run workload with nested regions (``results_per_cycle``, open at 1.8855 for the other causes in the
       specification)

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
     - A transfer is applied only at an edge at which C1 writes no barrier word in its half, and ``spill_in_ready``
       stays low while it waits. A later result of its warp that writes a barrier word waits one cycle behind it.
     - run spill, with a new directed case in which ``spill_in_`` offers a transfer every cycle while the other
       warps of the half send BSSY and BREAK back to back, and one in which a BSSY of the transfer's own warp
       follows it at once
   * - T2
     - A BSYNC of a warp whose top is arriving waits in the C1 register. Its predicates were formed when it entered
       C1, before the top's header and R were loaded. The top refill lands while it waits, since the fill rule only
       excludes edges at which a result enters C1, and the BSYNC is then applied with a test outcome of the old head.
       It can reconverge the new top before its other threads arrive. The same holds for a BRA waiting for its top
       count, an operation waiting for the split second, and a clipped BRA, BREAK or EXIT, whose predicates used the
       unclipped mask. The Waits table and the statement that no result meets a fill that its predicates did not see
       disagree.
     - serious
     - A result held in the C1 register forms its predicates again in every cycle in which it waits, beside C1,
       from its warp's head and its own fields. It leaves only with predicates that saw every write to its warp, and
       the bounds in the Waits table count that cycle.
     - run same_warp, with a new directed case for each wait of the Waits table (a front end of one and two cycles,
       and a BSYNC behind a top refill delayed by the other warps' refills)
   * - T3
     - A BSSY of warp w waits in the C1 register because w's top is arriving, and a BMOV in of w is accepted in the
       next cycle. The transfer's word less X, its test and its effect on R and the copies are formed in C0 from the
       head before the refill and the push, and it is applied after both, so it sets R and the copies for a level
       that is no longer the top. Applying a transfer ahead of a later result in C1 also needs a select from the
       transfer register on R, the barrier bits and the copies at the start of C1, which the depth count under
       Predicates leaves out.
     - serious
     - A transfer forms its values beside C1's head write at the edge at which the last earlier result of its warp
       is applied, and again after any fill of its warp. It is applied at the next edge through the fill port, and a
       later result of its warp that would enter C1 at that edge waits one cycle, so C1 reads no transfer register.
     - run spill, with a new directed case of a BSSY and a BMOV in of the old top's barrier in consecutive cycles,
       with the warp's top arriving and without
   * - T4
     - A reconvergence with threads leaves a run of two levels, and the next header waits behind the half's top
       refills. The reconverged path's first EXIT (at t+12 with a four-cycle front end) lets the enclosing level join
       the run, so a scan is needed as well. The sequencer holds one job per warp and the newer one replaces the
       older, and a scan starts at entry D-1-n, below the next level. The next header is never read, and the next
       reconvergence leaves the top arriving with no job to fill it, so the half's C1 waits for ever.
     - serious
     - A job is derived from the head's state when it starts and whenever it starts again. A scan whose warp's next
       header is arriving starts at entry D-1 and writes it as the next header first. A job starts again after any
       push, pop or barrier write of its warp from the edge at which its first read is issued.
     - run exits, with a new directed case in which the other warps of the half keep the sequencer busy with top
       refills while one warp reconverges and then exits part of its threads
   * - T5
     - The last case of the exits table gives the group at t+13 without contention. With contention its top refill
       waits for up to 11 other top refills at 24 warps and 15 at 32, which gives about t+24 and t+28 before C2's
       reads, and the specification states no bound. The case is reachable in normal traffic, because a scan has the
       lowest priority and, in a burst of reconvergences in one half, lands later than the ten cycles in which the
       reconverged path can run and exit. This misses the requirement's eight cycles, and the statement under
       Pipeline and latency that every operation that ends a path meets six cycles disagrees with the table.
     - serious
     - The specification states the bound with contention for both values of NUM_WARPS, and the miss is listed as a
       departure from the requirement for the architects' decision. A copy of the level below the enclosing one
       (66 flip-flops a warp, 1,584 at 24 warps) would make the case need two promotions within one scan time, but
       would not remove it.
     - run exits (``exit_cascade_latency`` under a burst of reconvergences in the same half) and run worst_latency
   * - T6
     - The specification drops the two wait and exit files (fakeregfile_32x46), so the unit has 14 macros. The
       requirement lists 16 macros with the wait and exit masks in 2 x 32x46 two-port, and the binding architecture
       lists the same memories, the file in each half's outer macro column and 5,061 um2 of macros. The departure is
       listed in the specification but not resolved.
     - serious
     - The architecture and its memory list, floorplan and macro area are revised to 14 macros before the RTL
       changes, or the change keeps the files. The files cannot be kept without a function, since every cell must
       serve one.
     - the floorplan check in CI (macro count, columns and orientation against the architecture)
   * - T7
     - The run is defined by barrier masks less X equal to R, but an EXIT joins the enclosing level when E lies
       within R. After a WARPSYNC first subset whose mask N covers more than the old top's R, E is the old R and lies
       within the new R from the first EXIT on. The level then joins the run, and a later reconvergence with threads
       gives it the WARPSYNC's R instead of E, against the run's definition.
     - minor
     - The join requires E AND NOT M to equal R AND NOT M, which is two zero tests.
     - run warpsync, with a new directed case of a full-mask WARPSYNC inside a BSSY region over half the warp, an
       EXIT in the other half, and then both subsets
   * - T8
     - The specification gives the edge at which the ports open after ``rst_n`` rises, but not the edge at which they
       close after it falls. With a registered ready and the reset synchronizer's delay, a result or a transfer can be
       accepted after ``rst_n`` falls and is then lost.
     - minor
     - State the last edge after ``rst_n`` falls at which a transfer can be accepted, and that such a transfer is
       discarded by the reset.
     - run core_reset, with a result and a transfer offered in every cycle across the fall of ``rst_n``
