Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, and again later from the plan alone. Each
finding below has its failing case, its severity, the fix, and the test or run that covers it. The second group
(R1 to R6) came from the later reading of the plan. "Covered by" names the bench run or flow run, and the state of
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
