Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, and again later from the plan alone. Each
finding below has its failing case, its severity, the fix, and the test or run that covers it. The second group
(R1 to R6) came from the later reading of the plan, and the third (T1 to T8) from a reading of the changed
architecture against the requirements and the plan alone. The fourth (WB1 to WB11) is a reading of the proposed head
write-back stage, which has not been built, and the fifth (RP1 to RP9) a reading of the run past the copies with its
anchor and broken barriers. "Covered by" names the bench run or flow run, and the state of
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

Review of the proposed head write-back stage
--------------------------------------------

The proposed head write-back stage (specification, Proposed: head write-back stage) was read against the requirements
and the specification alone, with neither the interface specification, the RTL, the bench nor the run records.
Every case was worked by hand through the architecture as the two documents state it; nothing was simulated,
synthesized or placed. Edges are counted as in the specification's Pipeline and latency: a result is accepted at edge
t, C1 writes the held copy and the write-back register at t+2, and the write-back register writes the head file at
t+3. Below, W is the proposal's write-back register, and the wait mask is always written out.

The proposal has not been built. The tests named under "covered by" are the directed runs that the change needs
before it can be built; none of them exists yet.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - WB1
     - Warp 0 of half 0 reports BSSY b1, accepted at edge t, and a result of warp 1 of the same half is accepted at
       t+1. C1 writes warp 0's next state into W at t+2 and holds warp 1 in the cycle from t+2 to t+3. At t+3 W writes
       warp 0, and the gate of warp 0's C1-only fields opens on W's valid and warp, so the reconvergence depth rises.
       The proposal moves only that gate ("the bus gate"). The gate of the side-written fields still opens for the
       warp that C1 holds (warp 1) or that the side port or the split refill may write, so it stays closed for warp 0
       at t+3, and the new reconvergence top, barrier 1's valid bit, R and the moved copies are lost while the depth
       has changed. Warp 0's later BSYNC then reconverges at the old level. Results of warp 0 alone in every cycle do
       not show the fault, since the gate then opens for the warp in C1.
     - serious
     - The side-written gate of a warp opens for the warp that W holds (W's valid and warp) and for the warps that the
       side port or the split refill may write. The term for the warp that C1 holds is removed, since C1 no longer
       writes the file. Each side-written field chooses W's bus under W's valid and warp, both flip-flops. The
       proposal's clock-gate row and the section Warps and halves name both gates.
     - Directed test for each operation that writes side-written fields (BSSY, WARPSYNC first subset, BREAK, BMOV_OUT,
       a pop that moves the copies): the operation on warp 0, a result of another warp of the half in every following
       cycle, then warp 0's next results. Groups (PC, lanes, lane map) and the ring status are checked against the
       reference model.
   * - WB2
     - Warp 0 runs threads 0 to 9 at PC Q, and its BSYNC, accepted at t, reconverges all 32 threads at PC R. C1 writes
       W at t+2 and the file's top changes at t+3. The half thread count is formed "in the two cycles after its top
       changes" and the match matrix "over the two cycles after its head changes", both from the warp's own flip-flops
       in the file, and neither reader is in the proposal's table. Counted from C1's write, the first of the two
       cycles (t+2 to t+3) reads the old top, so at t+4 the count is marked ready with 10 threads and the PC compare
       is made with Q. A warp 1 of 20 threads waiting at Q is then matched with warp 0 (10 + 20 fits 32), and a pair
       of warp 0's 32 threads at R with warp 1's 20 threads can be picked, 52 threads under one PC. A BRA of warp 0
       that reads the count while it is stale runs the minority path first, against the requirements' majority rule.
     - serious
     - W carries a top-changed bit from C1 (WB6). The count's ready bit, the issued bit and the validity of the warp's
       match-matrix entries are cleared by W's write at t+3, and the two cycles are counted from there, so the count
       is ready at t+5 and the warp can join a pair from t+5, the third cycle after C1. The Waits table's BRA row
       becomes "top changed in one of the three cycles before, three cycles". The alternative that keeps the present
       figures forms the count's first stage and the PC compare from W's top for the warp that W holds.
     - Directed test: the reconvergence above with pairing enabled and warp 1 eligible at Q with 20 threads. Every
       group is checked for at most 32 valid lanes and one PC, and warp 0 may pair only once its count and PC are
       current. A second run follows a top change with a BRA of the same warp as soon as its count is ready and checks
       the majority choice.
   * - WB3
     - The pick's forwarding, as written, does not keep six cycles and has a reading that issues a path twice. If
       every write of W clears the issued bit ("the issued flag is cleared from W"), a BSSY, BREAK or BMOV_OUT of warp
       0 after its path was issued (accepted at t, in W from t+2 to t+3) makes warp 0 eligible again with an unchanged
       top, and the running path leaves a second time from t+7. If the bit is cleared at t+3 only for a top change,
       warp 0 is still marked issued in the pick cycle from t+2 to t+3, so a BRA accepted at t with no other eligible
       warp gives its group at t+7, not t+6, although the top is forwarded. The forwarded warp also keeps the
       age-order place and the match-matrix entries of its old top (WB2), and the retire group after the last EXIT
       needs the state bits, which "the pick's top" does not include.
     - serious
     - The issued bit is cleared by W only when W's top-changed bit is set. In the pick cycle from t+2 to t+3 the warp
       that W holds takes its top, its state and its eligibility from W (issued counts as clear when the bit is set),
       ranks youngest in the age order, and neither gets nor gives a partner. The compare of W's warp is qualified by
       W's valid (WB7). The six cycles of Pipeline and latency then hold. Without this, that section and the section
       Every thread of a region exiting give t+7, and the proposal says so.
     - Directed tests with one eligible warp in the half: a BRA accepted at t gives its group on ``igh_`` at t+6, and
       an EXIT of the last live thread gives the retire group at t+6. BSSY, BREAK and BMOV_OUT of an issued path give
       no group of that warp until its next path-ending result. With two older eligible warps the pick order is
       checked against the age rule.
   * - WB4
     - Warp 0 has D = 5, copies 0 and 1 known and copy 2 not yet known. A BSYNC accepted at t completes the top
       level's reconvergence, and C1 pops that level at t+2. Copy 0 becomes the top, copy 1 (entry 3) becomes copy 0,
       copy 2 (entry 2) becomes copy 1 and D becomes 4, so the new copy 2 is entry 1. The file holds the old head
       until t+3, so in the cycle from t+2 to t+3 the sequencer derives a job for copy 2 with D = 5, that is entry 2,
       and starts it. The pop came before the start, so the drop rule ("after it started") keeps the job, and copy 2
       is filled with entry 2 and marked known. A later collapse through copies 1 and 2 reconverges entry 2 twice and
       skips entry 1. The exit row that such a job reads is not yet marked either, since the marks come from W at t+3.
       The proposal's "the job's staleness test also takes W's warp as an event" covers the case only if W counts at
       the job's start. Read as any write of W after the start, it drops every copy job of a warp that reports a BRA,
       YIELD or EXIT while the job runs, and copies stay not known for longer (WB8).
     - serious
     - The sequencer derives no job for the warp that W holds (W's valid and warp, both flip-flops) in that cycle, so
       every job comes from a head that holds C1's last write and whose marks are set. The drop events stay those of
       the section Sequencer, taken from C1's write as now. A fill still waits while C1 or W holds its warp.
     - Directed test: the sequence above at five levels, then an EXIT that empties the top three levels at once, with
       the reconverged groups (PC and lanes) checked against the reference model. A second run gives a warp with
       copies to fill a BRA every seven cycles and then a collapse of up to four levels, whose group must leave within
       six cycles.
   * - WB5
     - In half 0, a BSSY of warp 0 is accepted at t, a BMOV in for warp 0 at t+1 on ``spill_in_``, and a BSYNC of warp
       0 at t+2, while a result is offered on the half's ``crh_`` port in every cycle. Without the stage the transfer
       is formed from t+2 to t+3 and written at t+3, and the BSYNC takes C1 from t+3 to t+4 with no wait. With the
       proposal W holds warp 0 from t+2 to t+3, so the transfer is formed from t+3 to t+4 and written at t+4, and the
       BSYNC, accepted after it, waits in C1 from t+3 to t+4. C1 loses a cycle that the skid buffer cannot win back
       while a result is offered every cycle, so each such sequence holds one more skid entry and ``crh_ready`` falls
       once the buffer is full. The BSYNC's group leaves at t+9 (seven cycles) with the pick forwarding and at t+10
       (eight) without. This contradicts "A transfer through the side port and a back-to-back result of the same warp
       take no wait" (Waits) and the list of causes under Throughput. The proposal states only the change of
       ``spill_in_ready``.
     - serious
     - The transfer's values and its completion test take W's fields when W holds its warp (one more completion test,
       formed from W and chosen by a compare of W's warp with the transfer's warp, both flip-flops). At an edge at
       which W and the side port write the same warp, each field that the transfer writes (the barrier's valid bit, R,
       the copies of barrier b) takes the side port's value and every other field W's. The transfer then keeps its
       present timing. If the side port's decision, already named as a remaining path under Decisions in C1, cannot
       take the compare, the proposal's wait stays and is added to the Waits table (one cycle for a result accepted
       after a transfer that follows a result of its warp), to Throughput and to the interface specification's rules
       for ``crh_ready`` and ``spill_in_ready``.
     - Directed test in each half: result, transfer and result of one warp in consecutive cycles inside a stream of
       one result per cycle on ``crh_``, with the transfer onto the top's barrier and onto another barrier.
       ``crh_ready`` must stay high (or follow the stated wait), ``spill_in_ready`` must rise in the stated cycle, and
       each result must reach its group within eight cycles.
   * - WB6
     - W is defined as "the 470-bit bus, the warp and a valid bit", but the proposal has W mark the wait and exit
       rows, clear the issued bit and (WB2, WB3) restart the count and the match matrix. The 470 head bits do not tell
       which rows changed (LAUNCH marks both rows) or whether the top changed, so "the rows are marked from W" cannot
       be built from the register as defined.
     - minor
     - W also holds C1's two row-mark bits and a top-changed bit, and the cost line lists them: 470 + 4 + 1 + 3
       flip-flops a half.
     - The tests of WB2 to WB4, and an EXIT whose collapse reconverges a level with waiting threads (so the wait row
       changes) and makes a level that the copies do not hold the top, so the top fill reads both rows just written
       back. The outcome of the internal test after the fill is checked against the reference model.
   * - WB7
     - The thirteenth input of C0's select is "chosen by a compare of W's warp with the taken warp, both from
       flip-flops". The taken warp is the result of C0's choice between a transfer, an internal test and a result, not
       a flip-flop. The compare is not qualified by W's valid, and W's warp and data are not reset. After a cycle in
       which C1 did not write, W still names its last warp, and a copy fill of that warp written afterwards is then
       hidden by W's older fields when C0 takes the warp. After a core reset, W's warp is unknown in the four-state
       simulation and so is the select. The file's own term of the warp must also be deselected, or the AND-OR merges
       old and new fields.
     - minor
     - W's warp is compared with each candidate's warp (input register, skid buffer, test request, transfer register)
       from flip-flops and ANDed with W's valid, and the arbitration chooses that compare as it chooses the one-hot
       select. The file's select bit of the warp is cleared when the compare holds. The pick's forwarding uses the
       same qualified compare.
     - The four-state simulation after a core reset (no control output unknown), with a LAUNCH in the first cycle
       after reset. A directed test in which C1 stalls with W holding warp 0, a copy fill of warp 0 is written, and a
       result of warp 0 follows, checked against the reference model. Results of one warp two and three cycles apart.
   * - WB8
     - Figures that the proposal changes without saying so. Under Pipeline and latency, "rewrites the head at edge
       t+2" and "the copy therefore equals the file's fields of the warp in C1" no longer hold, since the file is
       written at t+3. In the last row of Every thread of a region exiting, the arriving top reaches the file and the
       rows are marked at t+3, so each sequencer step comes one cycle later, and the group leaves at t+15 with the
       forwarding and t+16 without (t+14 now), and by t+37 and t+45 under contention (t+38 and t+46 without, t+36 and
       t+44 now), plus one per push. The fill window named there grows from six to seven cycles. In Waits, the
       top-arriving wait grows by one cycle, the BRA wait by one cycle (WB2) and the transfer wait as in WB5. The
       pending-list figure of the sign-off changes with the last row.
     - minor
     - The proposal restates these figures with its fixes in place, and the sections Pipeline and latency (with a row
       for the write-back stage), Every thread of a region exiting, Waits and Throughput take them when the change is
       built.
     - Run worst_latency extended with the collapse past the copies, with and without contention, and with the
       sequence of WB5, each figure compared with the restated one.
   * - WB9
     - Text of the proposal. (a) The register is named W, which is also the specification's name for the wait mask, so
       "the W terms", "W's value" and "marked from W" can be read either way. (b) The first row lists a transfer two
       cycles behind a result of its warp as a user of the thirteenth input, while the third row makes every transfer
       wait until W has written. (c) The text says that "C1's path to the head file ends at one register per bus bit",
       but C1's bus still feeds the held copy through its choice (Decisions in C1), so C1 ends at W and at that
       choice, and the expected gain of 100 to 150 ps should be taken for that path. (d) The "about 400 ps" has no run
       behind it, while RTL freeze asks for a reason from a report and a row in the table of changes. (e) The side
       port's write of a transfer, named under Decisions in C1 as a remaining path, is not shortened, and the proposal
       adds W terms to its decision. (f) The requirements' one-cycle head update is now met by the held copy and the
       forwarding, since the file is written two cycles after the registered result, and the specification does not
       say so. (g) "twelve-way", "thirteenth input" and "thirteen loads" hold at NUM_WARPS 24 only. At 32 the select
       has 17 inputs.
     - note
     - Rename the register (for example "the write-back register"), keep the transfer out of the first row, state both
       loads of C1's bus, cite the run that shows the miss, and write the select as NUM_WARPS/2 + 1 inputs. The
       section Decisions in C1 states how the requirement's one-cycle update is met.
     - Review of the amended specification. The bench at NUM_WARPS 32 runs the tests of WB1 to WB5 in both halves.
   * - WB10
     - Size. W adds 2 x (470 + 4 + 1) = 950 flip-flops (956 with WB6), each with its inverter as described under
       Planned size, plus one term on 470 select bits a half, the pick's forwarding and the completion test of WB5.
       The count is the same at NUM_WARPS 24 and 32, since the warp number has four bits at both, and the throughput
       does not depend on NUM_WARPS. The proposal gives no area. The 70% limit leaves about 1,400 um2 at 24 warps,
       about 1.5 um2 for each added flip-flop with its logic. The planned logic-cell count, against which the
       routed count is held within 10%, and the flip-flop count both change.
     - note
     - Add W to the field table, Sizes and margins and Planned size, and redo the utilization estimate before the RTL
       follows.
     - ``make size`` and the flow's flat synthesis of the changed RTL, then the utilization after placement against
       the 70% limit.
   * - WB11
     - Every thread of a region exiting gives the top in the head at t+8, six cycles after C1. By the Sequencer's
       table a fill is written six edges after its start, so the job would start at C1's edge t+2. The last EXIT marks
       its exit row at that edge, and a job does not start while the row is marked. As read, the figure is one cycle
       early, and the shift of WB8 cannot be checked until the start edge is defined.
     - note
     - Define the edge at which a job starts relative to the cycle in which it is derived, and restate the row.
     - Run worst_latency measuring the collapse past the copies without contention.

The cases were worked as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - case
     - cycles worked
     - handled as written
   * - case 1, back-to-back results of one warp
     - Result A accepted at t, result B of the same warp at t+1. A writes W and the held copy at t+2, B works in C1
       from t+2 to t+3 on the held copy and writes W at t+3, when W writes A to the file. No new wait for BSSY, BSYNC,
       BRA, BREAK, WARPSYNC, YIELD, EXIT or BMOV_OUT, and the waits of the Waits table keep their causes. BMOV in
       between two results of the warp stalls C1.
     - yes, except WB5 (BMOV in), WB1 (other warps between)
   * - case 2, result two cycles behind
     - A writes W at t+2. Result C of the same warp, accepted at t+2, is selected in C0 from t+2 to t+3 with W's
       fields in place of the file's, and the held copy takes them at t+3, the edge at which W writes the file.
     - yes, with WB7
   * - case 3, split refill
     - A pop at t+2 sets the second entry's arriving bit, W writes it at t+3, and the refill is written at t+5. Every
       operation of the warp waits in C1 until t+5, so W does not write the warp at t+4, t+5 or t+6, and the first
       operation after the refill reads it in the held copy, writes W at t+6 and reaches the file at t+7.
     - yes
   * - case 4, BMOV in and BMOV out
     - A transfer behind a result of its warp is written at t+4 instead of t+3 and sees the file after W's write.
       BMOV_OUT's barrier read in C2 at t+3 comes from C1's registered outcome and is unchanged. During a split refill
       the transfer writes other fields than the refill, and it drops a copy job in flight as now.
     - yes, except WB5
   * - case 5, sequencer jobs and copy fills
     - A fill waits while W holds its warp, so the file is never written by W and the side port at one edge. A job
       derived from t+2 to t+3 sees the head before C1's write of t+2.
     - no, WB4 and WB6
   * - case 6, internal test asked for by C1
     - The request is registered at t+2, the test is selected in C0 from t+2 to t+3 with W's fields and works in C1
       from t+3 to t+4.
     - yes, with WB7
   * - case 7, wait and exit rows
     - The rows are marked at t+3 together with W's write, and the writer reads the file's copies from t+3 on.
     - yes, with WB6
   * - case 8, pick and issue
     - The file's top changes at t+3. With eligibility, issued bit, age order and state forwarded, the pick registers
       at t+3 and the group leaves at t+6. With the top alone forwarded, it leaves at t+7. Counts and matches formed
       from the file are stale for one cycle.
     - no, WB2 and WB3
   * - case 9, core reset
     - W's valid clears with the heads at the first reset edge, so W writes nothing after the reset, and the refill
       and fills are dropped as now. The reset is held for two edges, so a write of W at the first one is undone.
     - yes, with WB7
   * - case 10, every thread exiting, collapse past the copies
     - At one, two and three levels the collapse uses only the held copy at t+2 and the group leaves at t+6 with the
       fixes of WB3. The retire group needs the state forwarded. Past the copies the top fill comes one cycle later.
     - partly, WB3, WB4, WB8
   * - case 11, NUM_WARPS 24 and 32
     - 13 select inputs at 24 and 17 at 32 in each half, the same W width and the same cycle counts, and both halves
       have a W of their own.
     - yes, text WB9 (g), size WB10
   * - case 12, clock gates
     - The C1-only gate's enable is W's valid and warp, from flip-flops. The side-written gate still opens for the
       warp in C1.
     - no, WB1

Review of the run past the copies
---------------------------------

The run past the copies with its anchor, its broken barriers and its departed levels (specification, Run past the
copies) was read against the requirements, the specification and the interface's Timing and order alone, with
neither the RTL, the bench nor the run records. Every case was worked by hand against a reference that pops one level
at a time, in which a level is empty when no live thread of its barrier word is left and an invalid barrier stops the
collapse. RP1 came from the specification of 453c8cb and was found in its RTL as well. RP8 came from a directed case
on the RTL of fb60b65 and RP9 from two cases on the RTL of c932467, not from the reading, and the anchor group and
the newest level's side mask that mend them have not yet been read by reviewers who had no part in them.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - RP1
     - Threads 24 to 31 stay outside every level. Eight levels are opened over threads 0 to 23, 0 to 15 and 0 to 7,
       and b2 is spilled. The EXIT of threads 0 to 7 pops four levels with one in the run, so the top becomes a
       departed level and the three copies come from below the run. A BSSY of threads 8 to 15 then lets the level of
       b0 join the run, below two copies that are not departed. Their EXIT pops the departed level by the run's test
       and stops at b2, and S became invalid as a whole, b0 included, while b0 stays on the stack. Once b2's word is
       moved back, b0 becomes the top with no valid barrier, and the BSYNC of threads 24 to 31 leaves no running path.
       The reference pops b2, b1 and b0 and lets the BSYNC pass.
     - serious
     - The departed levels pass by the run's test, and S becomes invalid as a whole, only when they run without a gap
       from the first of them to copy 2. Otherwise each passes by its own test and takes its own barrier out of S.
     - ``run_split`` in ``exits`` (warps 10, 11, 26 and 27, front ends of 4 to 8 cycles): watchdog on 453c8cb, passes
       on 6b8b970 and on f0b183c (bench-9)
   * - RP2
     - The table row for copy 2 read as if its condition also covered BMOV in onto the anchor's barrier. Read so, a
       word moved onto the anchor's barrier while n > 0 would leave M as it was, and the anchor would pop while the
       word's threads wait in it.
     - minor (wording)
     - The rows are split: a BMOV in onto the anchor's barrier adds its word to M whenever the anchor bit is set, as
       BMOV in states and the design does.
     - ``anchor_mov`` in ``exits``, which fails when the word is not added (bench-9)
   * - RP3
     - A thread leaves a level of the run by two BREAKs on one barrier, or a BMOV in drops it while B is empty. It
       stays in U after it has left every level, and the levels are read back one at a time.
     - minor (latency)
     - Listed among the slower kinds of program; M keeps only what each barrier's first BREAK took out.
     - pending row ``collapse_past_copies``
   * - RP4
     - Levels below the anchor are read back even when they hold no thread outside it.
     - minor (latency)
     - Mended for levels that move past copy 2 one after another by the anchor group (RP8), whose newest level pops
       alone where the group cannot (RP9). The levels below a group that replaced an older one or lost them by a
       BMOV in, the older empty levels of a group while another of its levels keeps a live thread, and all its empty
       levels once a pop has lent the newest to copy 2, are listed.
     - RP8, RP9; pending row ``collapse_past_copies``
   * - RP5
     - A BREAK on the anchor's barrier, then one on copy 2's barrier, adds to M threads that have already left the
       anchor, so an empty anchor is read back.
     - minor (latency)
     - Listed among the slower kinds of program.
     - pending row ``collapse_past_copies``
   * - RP6
     - "None of S the barrier of the top or of a copy that is not departed" read as if it covered a departed top,
       whose barrier is always in S, so the run would never be ready with a departed top.
     - minor (wording)
     - The condition counts only the top and copies that are not departed, as the design does.
     - ``popped3`` in ``worst_latency``, with the departed levels from copy 0 (bench-9)
   * - RP7
     - The text said that a level's barrier word changes only by BREAK and BMOV in, but a BSSY or WARPSYNC on an index
       of S or of the anchor writes it too.
     - minor (wording)
     - The text names them, and the barrier tests that stop the run and the anchor after them.
     - ``inner7`` and ``reuse1`` in ``worst_latency`` (bench-8)
   * - RP8
     - Threads 0 to 7 wait at b7, the levels of b5 and b4 below it each hold four threads outside the level above in
       a branch of their own, and three regions over threads 16 to 31 stand above them under a WARPSYNC level. As
       the pushes move b7, b5 and b4 past copy 2, each becomes the single anchor in place of the one before, and the
       WARPSYNC level's pop brings b4 into copy 2 and clears the anchor bit. The last EXIT pops the top, the copies and b4, and b5 is read as the
       top and popped by an internal test before b7 is read and reconverges: 23 cycles against the specification's
       15 (24 and 32 warps).
     - minor (latency)
     - Such levels form one anchor group with one side mask, which pops as a whole. A level joins the group only
       while the side mask holds no waiting thread, so b7 stays below the group, and a pop of one level more than
       the run holds lends the group's newest level to copy 2 and keeps the rest (8 flip-flops a warp).
     - ``chain2`` to ``chain4``, ``chain_low``, ``chain_break`` and ``chain_three`` in ``worst_latency`` (23 cycles
       on fb60b65 with three and four regions, 15 now); ``group_side``, ``group_break``, ``group_above``,
       ``group_move``, ``group_spill`` and ``group_spill_outer`` in ``exits`` (bench-10)
   * - RP9
     - Threads 0 to 7 wait at b7, and b5 and b4 form an anchor group of two levels with threads 8 to 11 and 12 to 15
       outside the levels above them. Threads 12 to 15 exit, and threads 8 to 11 are still to run in the split stack
       when the last EXIT of threads 16 to 31 empties every level above b5. M still holds threads 8 to 11, so the
       group does not pop, and b4, empty, is read as the top and popped by an internal test before b5 is read. The
       BSYNC of threads 8 to 11 at b5 comes while b5 is still being read and waits for it, and b5's reconverged group
       leaves 11 cycles after it with a front end of 4 cycles, against the requirement's 8, where the single anchor of
       fb60b65 (b4 alone) popped with the copies and gave 6. When threads 8 to 11 exit first and threads 12 to 15
       break out of b4 and wait at b5 instead, b5 reconverges 23 cycles after the last EXIT, against the
       specification's 15.
     - serious (requirement)
     - The newest level keeps a side mask N of its own by the single anchor's rules and pops alone with the levels
       above it when N AND NOT X is zero and the group cannot pop (32 flip-flops a warp).
     - ``group_side`` (limit 8) and ``group_break`` (limit 15) in ``exits``: 11 and 23 cycles on c932467, 6 and 15
       now (bench-11)

