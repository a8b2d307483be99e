C1 restructured without a change of behaviour
=============================================

The setup miss sits in C1 of each half (runs cts-10 and signoff-8). Its worst path was read in the tree stage's
database: the first 600 ps of the 1,066 ps period run through the barrier compares (the chain's barrier against
C1's and the levels' barriers, and the barrier-valid choice with BSSY, BMOV in and BMOV out applied), which then
gated each level's 32-bit mask ahead of the 32-bit zero tests. The path goes on through the pop count and the
reconverged level into the write bus, then through the fanout of the write selects to the twelve heads and the held
copy. The write enable and the stall enter the fields' D paths only at their last choice, and the bus clock gates'
enables have over 350 ps of slack.

Six RTL commits (from 7fef7dd, merged into main in df2ec40) restructure that logic. None changes behaviour at any port or
in any register that the specification names.

.. list-table::
   :header-rows: 1

   * - commit
     - change
   * - 31e1b98
     - the mask zero tests are formed once and a level's barrier test enters after them
       (for a level above the top, (M & {32{ok}} & K) == 0 equals !ok || (M & K) == 0); the collapse gives one-hot
       selects (reconverge at level l, popped, pops exactly k), and the new top, copies, wait mask, barrier bits and
       split entries are AND-OR choices with those selects last
   * - 724ee0f
     - the operation's mask choices (BSSY, BMOV in on the top's barrier, BREAK, WARPSYNC's first subset) after the
       zero tests: eleven source masks are tested from flip-flops and the barrier compares choose among the results
   * - f20b171
     - each half's transfer barrier and mask in registers of its own, loaded only by its own half's transfers, as
       the warp number already was
   * - 54fe030
     - C1's bus comes first in every head field's choice and in the held copy's next state, so the side port's and
       the refill's choices no longer wait on C1's write select
   * - dd8dd35
     - the loops of 724ee0f written so that Icarus compiles them (724ee0f to 54fe030 did not compile in the
       four-state run)
   * - 65ba743
     - the split depth is formed with and without a reconverged path from flip-flops, and the reconvergence picks one
       last

Proofs. For the head update (31e1b98, 724ee0f, dd8dd35, 65ba743) Yosys proves each new module equivalent to 7fef7dd's
with its registers matched (read_slang, equiv_make, equiv_simple and equiv_induct with -undef, equiv_status
-assert): 4,256 equivalence cells on every output and register. The same proof fails, as it must, on a variant with
one term of the top's choice left out (122 cells unproven). For the head file (54fe030) the same proof passes with a
combinational model of the clock gate (21,419 cells). For the transfer registers (f20b171), whose registers differ,
induction proves that each half's copy equals the old shared register whenever that half's transfer is valid, and
fails on a copy loaded by the other half's transfers; and a miter of the result stage proves that, with no transfer
valid, no output but the five side-transfer fields and no register's next state depends on the transfer's barrier
or mask. That those five fields are read only under a valid transfer in the stack memory was read in the code, not
proved; the same miter over a whole half ran past 30 minutes and was stopped.

Timing, logic only. Each commit's RTL was synthesized by the flow's own synthesis and timed at SS with an ideal
clock and no wires, after fanout trees built from gain alone (repair_design -pre_placement). Worst slack by start
and end group, in ps:

.. list-table::
   :header-rows: 1

   * - group
     - 7fef7dd
     - 65ba743
   * - C1 flags to the heads, half 0
     - -134.7
     - -16.7
   * - held copy to held copy, half 0
     - -142.9
     - -18.8
   * - C1 flags to the heads, half 1
     - -96.0
     - -31.5
   * - held copy to held copy, half 1
     - -124.8
     - -57.0
   * - transfer registers to the held copies
     - +10.3
     - -12.6
   * - all endpoints
     - -142.9 (TNS -373.5 ns)
     - -57.0 (TNS -16.0 ns)
   * - cells at synthesis
     - 119,772
     - 126,801 (+5.9%)

The estimate is noisy: the two identical halves are mapped differently, and a change to one module moved a half's
figure by up to 100 ps either way (dd8dd35, which only recodes two loops, took half 1 from -33.7 to -213.7 ps). Only
the final state is a fair figure, and it is one synthesis. It falls short of the 130 ps that setup needs, so the
changes also propose a head write-back stage in the specification (C1 writes a register and the register writes the
head file a cycle later, with forwarding into C0's select); that change is not reviewed and not built.

Function on 65ba743, by the sign-off command's own checks (``make function``): 16 of 16 bench runs pass with the
goals unchanged (results and groups per cycle 2.0, result to issue 6, the collapse past the three copies 15), lines
99.3%, branches 99.6%, mutants 93.3% of all modules and 90% of control logic (95% on 7fef7dd), and make xcheck and its
fault test pass. The control sample has two survivors: ``chain_known[3]`` stuck at 0 in the arriving test of a new
point, new with this logic, since the bench has no three-level pop onto a copy whose entry is still unknown, and
``j4_warp == 4'(w)`` stuck at 1 in the stack memory's in-flight test. Both are gaps in the bench, which was not
changed.

Placement (run place-13). The flow's stages to placement ran on 65ba743 in a clean clone (flow of 7fef7dd), and
``make test`` passed there (the model, the images, the bench, coverage and mutants, the four-state run, the floorplan
check with 31 of 31 items, the scan shift and each check's fault test, and the early sign-off)::

                            place-12 (9cbef51)   place-13 (65ba743)
    setup_wns_slow_ps       -110.1               -19.5
    setup_tns_slow_ps       -627,398.9           -3,293.1
    hold_wns_fast_ps        -12.9                -14.3
    logic_cells             119,743              126,775
    slvt_cells              1,995                2,443
    utilisation_pct         68.8                 69.6

The worst placed paths now run from half 0's held top mask to C1's thread counts (``held_top_mask[30]`` to
``c1_count_low[2]``). The placed goal of -53 ps is met with the placement's own repair, before the swaps at
placement, the tree and routing. The logic cells are 5.7% above the planned size of 119,968, inside its 10%.
