Haderslev-RCU specification
===========================

Haderslev-RCU is the reconvergence and thread-compaction unit of one streaming multiprocessor. It takes resolved
control-flow results from the two warp schedulers and returns issue groups, each a PC and a 32-lane map of the threads
that run from it. It keeps each warp's split stack and reconvergence stack, eight barrier masks per warp, and the wait
and exit masks, following the two-stack scheme of "Control Flow Management in Modern GPUs" (sections V to VII). The
block is built in ASAP7 for 937.5 MHz at the SS corner (0.63 V, 100 C) and is implemented flat as the single level
``rcu``.

The ports, registers and every ordering rule at the ports are given in the interface specification
(``doc/interface.rst``). This document gives the function, the memories, the pipeline, the floorplan and the clocking.

Warps and halves
----------------

The unit holds ``NUM_WARPS`` warps (even, 24 to 32). It is built with 24, the lowest value of the range, since the
throughput is the same across it and 24 gives the smallest block (see Planned size). The warps are split into two
halves. Half h owns the local warps 0 to NUM_WARPS/2-1, whose global number is {h, local}. Half h receives control
results on port ``crh_`` and issues groups on port ``igh_``. The halves share only the register ring and the barrier
spill port, and each half has its own eight macros, so the halves never contend.

Each warp has at most one running path. A path is issued as a group, the streaming multiprocessor executes it, and it
reports the control operation that ends it as a control result. Operations that leave the path running (BSSY, BREAK
and BMOV_OUT) are also reported, and the path goes on without a new group. A uniform jump, call or return is followed
by the front end and is not reported.

PCs are instruction addresses in units of 16 bytes (byte address bits 31 to 4), 28 bits wide.

Warp state
----------

The state of a warp is split between its head (flip-flops) and the memories.

.. list-table::
   :header-rows: 1

   * - item
     - meaning
   * - split stack
     - Paths waiting to run, each a PC and a 32-bit thread mask. The top entry is the running path. The top and second
       entries are in the head, the deeper entries (up to 32) in memory.
   * - reconvergence stack
     - Reconvergence points, each a PC, a barrier index and a kind (BSYNC or WARPSYNC). The top entry is in the head,
       up to 32 deeper entries in memory.
   * - barrier masks B0 to B7
     - The threads that must meet at a reconvergence point. The masks are in memory, their valid bits in the head.
   * - wait mask W
     - Threads that have arrived at a BSYNC or WARPSYNC and wait there. In memory.
   * - exit mask X
     - Threads that have exited, and threads that were never launched. In memory.
   * - reconvergence mask
     - In the head. The top reconvergence entry's barrier mask less X.
   * - pending mask
     - In the head. The reconvergence mask less W, the threads that the top point still waits for.

The two head masks make the common path independent of the memories. Exited threads are removed from a barrier mask
whenever the mask is used, so the stored barrier words may still hold them.

The head of each warp contains:

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - split top: valid, PC, mask
     - 1 + 28 + 32
   * - split second: valid, PC, mask, arriving from memory
     - 1 + 28 + 32 + 1
   * - split entries in memory
     - 6
   * - reconvergence top: valid, PC, barrier, kind
     - 1 + 28 + 3 + 1
   * - reconvergence entries in memory
     - 6
   * - barrier valid bits
     - 8
   * - reconvergence mask, pending mask
     - 32 + 32
   * - wait row clean
     - 1
   * - state (idle, active, retiring), refill busy
     - 2 + 1

That is 244 flip-flops a warp. Every head sits behind one clock gate per warp. The synchronized core reset is ORed
into every gate's enable, so a reset reaches warps that see no traffic.

Operations
----------

A control result names a warp, an operation (``crh_op``), a barrier index, a thread mask and two PCs. Its fields are
used as follows. T is the mask of the split top (the running path) when the result is applied.

.. list-table::
   :header-rows: 1

   * - operation
     - code
     - fields used
     - path
   * - LAUNCH
     - 0
     - mask (threads), next_pc (start PC)
     - starts
   * - BRA
     - 1
     - mask (threads that take the branch), target_pc, next_pc (fall-through)
     - ends
   * - BSSY
     - 2
     - barrier, target_pc (PC at which the reconverged path resumes)
     - runs on
   * - BSYNC
     - 3
     - barrier, next_pc
     - ends
   * - WARPSYNC
     - 4
     - mask (threads to synchronize), barrier (assigned by the compiler), next_pc (resume PC)
     - ends
   * - BREAK
     - 5
     - barrier, mask (threads that break)
     - runs on
   * - YIELD
     - 6
     - next_pc
     - ends
   * - EXIT
     - 7
     - mask (threads that exit), next_pc (for the others)
     - ends
   * - BMOV_OUT
     - 8
     - barrier
     - runs on

BMOV into a barrier arrives on ``spill_in_`` and is applied like an operation of the owning half.

LAUNCH
  Allowed for a warp that is idle, or retiring with its retire group sent. The split top becomes (next_pc, mask), and
  every other entry is cleared: no second entry, no entries in memory, no reconvergence entry, all barriers invalid,
  both head masks zero. The exit row is written with the inverse of the mask, so threads that were not launched count
  as exited. The wait row is marked clean, and reads as zero until its first write. The warp becomes active.

BRA
  Let M = mask AND T. If M equals T the path continues at target_pc, and if M is zero at next_pc. Otherwise the warp
  diverges into the taken path (target_pc, M) and the other path (next_pc, T AND NOT M). The path with more threads
  becomes the top and the other the second entry, and the taken path goes on top when the counts are equal. The old
  second entry, if any, is pushed to memory.

BSSY b
  Barrier b is written with T and marked valid. A reconvergence entry (target_pc, b, BSYNC) is pushed, and the old
  reconvergence top goes to memory. Both head masks become T, since active threads neither wait nor have exited.

BSYNC
  With no reconvergence entry the BSYNC passes and the path continues at next_pc. Otherwise the path's threads arrive:
  T is added to W, removed from the pending mask, and the top is popped. The barrier operand is not compared with the
  reconvergence top, because threads that broke out of an inner region arrive at an outer point while the inner one is
  still on top, and W keeps them until their point is reached.

WARPSYNC m, b
  Let L = m AND NOT X, the live threads to synchronize. T must lie within m. If L
  lies within T the WARPSYNC passes and the path continues at next_pc. Otherwise, if the reconvergence top is
  (WARPSYNC, b) this is a later subset and it arrives as at BSYNC. Otherwise it is the first subset: barrier b is written
  with m and marked valid, a reconvergence entry (next_pc, b, WARPSYNC) is pushed, the reconvergence mask becomes L and
  the pending mask L AND NOT T, T is added to W and the top is popped. Threads of m that already wait at an outer
  point are a fault of the program, since they can never arrive here.

BREAK b
  Let M = mask AND T. M is cleared in barrier b. If b is the reconvergence top's barrier, M is also cleared in both head
  masks, and the reconvergence test runs. The path runs on.

YIELD
  The path continues at next_pc. If a second entry exists, a reconvergence entry exists and the union of the top and
  second masks lies within the pending mask, the top and second entries are swapped, so the sibling path runs next.

EXIT
  Let M = mask AND T. M is added to X and removed from both head masks and from the top. If the top keeps threads it
  continues at next_pc, otherwise it is popped.

BMOV_OUT b
  The stored word of barrier b is sent on ``spill_out_`` and barrier b becomes invalid. The word may still hold exited
  threads. The path runs on.

BMOV in (``spill_in_``)
  Applied only to an active warp whose refill is not busy, and held until then. Barrier b is written with the
  transferred mask and marked valid. If b is the reconvergence top's barrier, both head
  masks are reloaded (reconvergence mask = mask AND NOT X, pending = that AND NOT W) by the refill sequencer, and the
  reconvergence test runs when they are loaded.

Popping the top
  The second entry becomes the top. When entries remain in memory the deepest one in the head is refilled from memory
  (the arriving flag is set until it is written), otherwise the second entry becomes empty.

Reconvergence test
  The test runs after every operation that ends a path, after BREAK, and after a refill of the head masks. It succeeds
  when a reconvergence entry exists, its barrier is valid and the pending mask is zero. Then:

  1. the reconverged path R = (reconvergence PC, reconvergence mask) is formed from the head,
  2. R's threads are cleared in W, and the barrier becomes invalid,
  3. the reconvergence top is popped. When entries remain in memory the next one is loaded with its two masks by the
     refill sequencer, otherwise the reconvergence stack becomes empty and both masks zero,
  4. if R has no threads (all of them exited) nothing is pushed, and the test runs again once the next level is
     loaded,
  5. otherwise R is pushed. After an operation that ended the path, R becomes the top. After BREAK or a refill, R goes
     below the current top when there is one, because that path is running, and becomes the top otherwise.

  Every operation therefore pushes or pops at most one split entry in memory and at most one reconvergence entry.

Retirement
  When an operation leaves the warp active with no split entry and no reconvergence entry, the warp becomes retiring
  and sends exactly one group with ``igh_retire`` set. A new LAUNCH is accepted once that group has been
  picked for issue. The new groups still leave after the retire group, since the output stage keeps their order.

Errors and malformed input
--------------------------

An error never stops the unit. Each is recorded in the ring's status register (sticky bits, and the number of the
first warp that erred) and the result is handled as below.

.. list-table::
   :header-rows: 1

   * - case
     - handling
   * - split or reconvergence push beyond 32 entries in memory (stack overflow)
     - the entry that would go to memory is dropped, overflow bit
   * - reserved operation code (9 to 15)
     - result dropped, malformed bit
   * - warp number at or beyond NUM_WARPS/2
     - result dropped, malformed bit
   * - operation for a warp that is not active, other than LAUNCH
     - result dropped, malformed bit
   * - LAUNCH of an active warp, of a retiring warp whose retire group has not been picked, or with an empty mask
     - result dropped, malformed bit
   * - mask bits outside T (BRA, BREAK, EXIT), or T outside m (WARPSYNC)
     - the bits outside T are ignored (for WARPSYNC, T is added to m), malformed bit
   * - BSSY or WARPSYNC first subset on a barrier that is valid
     - the barrier is overwritten, barrier bit
   * - reconvergence top with an invalid (spilled) barrier
     - no error; the point waits until BMOV restores the barrier
   * - ``spill_in_`` warp whose local number is at or beyond NUM_WARPS/2, or a warp that is not active (idle or
       retiring)
     - transfer dropped, malformed bit

Memories
--------

Each half has eight macros. Every macro input is driven from a flip-flop placed beside it.

.. list-table::
   :header-rows: 1

   * - store
     - macro
     - count per half
     - bank and address
     - word
   * - split stack below the top two
     - fakeram7_128x64
     - 4
     - bank v[1:0], address {v[3:2], depth[4:0]}
     - {4'b0, pc[27:0], mask[31:0]}
   * - reconvergence stack below the top
     - fakeram7_256x34
     - 2
     - bank v[0], address {v[3:1], depth[4:0]}
     - {2'b0, kind, barrier[2:0], pc[27:0]}
   * - barrier masks
     - fakeregfile_64x64
     - 1
     - address {v[3:0], b[2:1]}, half word by b[0] (b[0] = 1 in bits 63 to 32)
     - two masks
   * - wait and exit masks
     - fakeregfile_32x46
     - 1
     - address {v[3:0], select} (select 0 wait, 1 exit)
     - {14'b0, mask[31:0]}

v is the local warp number and depth the entry's position in memory (0 is the oldest). Kind is 0 for BSYNC and 1 for
WARPSYNC.

Each warp has 34 split entries (two in the head) and 33 reconvergence entries. At most 32 disjoint paths exist, so the
split stack cannot overflow without a fault of the program. A control result makes at most one access to each
single-port macro.

A barrier word that has not been written since the warp's LAUNCH is undefined, and a BREAK or BMOV_OUT on it leaves or
sends an undefined word. The two-port files are written with their bit mask, so no write needs a read: set bits on BSYNC, WARPSYNC and EXIT,
cleared bits on BREAK and reconvergence, full words on BSSY, WARPSYNC's first subset, BMOV in and LAUNCH. The first
write to a clean wait row writes all 32 bits. The wait and exit file takes up to two writes from one result (an EXIT
that reconverges), so its writes pass through a four-entry write queue, and ``crh_ready`` is low while the queue cannot
take two more.

Reads of the two-port files come from C2 commands (BMOV_OUT and the exit row for WARPSYNC) and from the half's refill
sequencer. C2 commands come first. A read of a wait or exit row is issued only when no queued write targets that row,
so every read sees every earlier write.

Refill sequencer
~~~~~~~~~~~~~~~~

Loading a new reconvergence top reads the reconvergence stack, then the barrier word and the exit row, then the wait
row (skipped when the row is clean). The sequencer then writes the top and both masks into the head through a write
port of its own, next to C1's, and clears refill busy. When the loaded pending mask is zero and the barrier valid it
asks C1 for an internal reconvergence test, which C1 takes from the cycle after that write, ahead of ``crh_``. BMOV in onto the top's
barrier uses the same sequence without the stack read. Refilling the split second entry is a single read of the split
stack, written through the same port three cycles after C1.

Without contention a reconvergence refill ends six cycles after C1 (C2 command, stack read, barrier and exit reads,
wait read, write). A result for a warp whose refill is busy waits in C0. After a reconvergence that cannot happen when the front
end takes at least four cycles from issue to result, since the reconverged path itself leaves six cycles after its
result. It does happen to a result right behind a BMOV in onto the top's barrier on the same path (typically the BSYNC
that the BMOV prepares), which waits for the masks to load, and the results behind it in the skid buffer wait too.
Refills of several warps queue on the half's one sequencer. Both cases take the result-to-group latency beyond eight
cycles and are listed as open.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - work
   * - C0
     - t (accepted)
     - input register at the north edge, skid buffer, predecode, interlocks
   * - C1
     - t+2
     - reads and rewrites the warp's head in one cycle: divergence, pops, yield and reconvergence tests
   * - C2
     - t+3
     - C1's outcome, registered in compact form at t+2, becomes the macro commands beside the macros, the write queue
       entries and the refill jobs
   * - I0
     - t+3
     - pick: oldest eligible warp, and a partner of equal PC whose thread count fits
   * - I1
     - t+4
     - prefix counts of both warps' masks
   * - I2
     - t+5
     - warp b's threads compressed, and the moves into the lanes that warp a leaves free planned
   * - I3
     - t+6
     - warp b's threads spread into the free lanes and the lane map formed, into the output register at the south
       edge

A result accepted at edge t rewrites the head at edge t+2, and the warp's next group is on ``igh_`` from edge t+6
when the warp is the oldest eligible one. A WARPSYNC stays three cycles in C1, because it needs the exit row, which
is read by a registered command after its first C1 cycle. Its group leaves from edge t+8, and the port loses two
cycles. A reconverged path is formed in C1 from flip-flops, so it meets the same six cycles.

C1 reads and rewrites a head in one cycle, so back-to-back results for one warp see each other's update. To keep C1
short, the predicates that C1 needs (the reconvergence test, empty and covering masks, the yield test, the barrier
match and a five-bit half thread count for the majority path) are formed in C0 from each warp's own flip-flops. After
a write or refill of a warp these are one cycle old, so a BSYNC, WARPSYNC, BREAK, YIELD or EXIT waits one cycle after
any write or refill of its warp, and a BRA waits up to two cycles after its warp's top changed. A BSYNC right behind
its BSSY and a BRA behind an operation that kept the top are forwarded and do not wait.

A reconvergence whose path has no threads (every thread exited) needs the next level's masks from memory before that
level can be tested. The next path then leaves about eleven cycles after the result, and each further emptied level adds
a refill. This case does not meet the required eight cycles and is listed as open.

Throughput
~~~~~~~~~~

Each port can carry one transfer every cycle, sustained, for any NUM_WARPS from 24 to 32. ``crh_ready`` is low only in
reset, while C1 holds a result for a warp whose refill is busy, while an internal reconvergence test or a BMOV in takes
C1, for the second and third C1 cycles of a WARPSYNC, for the waits after a write of the same warp given above, and
while the spill-out credits or the wait and exit write queue run short.
Note that a stream of BMOV_OUT is bounded by the spill-out credits, not by the port. Each half issues a group in every cycle
in which it has an eligible warp and ``igh_ready`` is high. Behind a low ``igh_ready`` the output stage holds up to
five picked groups (the output register and four queue entries), and the pick stops only when all five are taken.

A paired group returns two results, one for each member, on its half's port. In a closed loop where a fraction p of the
groups are pairs, the group rate is therefore 2/(1+p) per cycle while the thread rate rises. The testbench measures both
rates as capacities. ``results_per_cycle`` is the results accepted per cycle while each port is offered a result every
cycle, and ``groups_per_cycle`` is the groups issued per cycle while each half has an eligible warp and ``igh_ready`` is
high, both summed over the two ports with pairing on. The goal for each is 2.0.

Pick and compaction
-------------------

A warp is eligible when it is active with a valid top that has not been issued since it last changed, or retiring with
its retire group not yet sent. The pick takes the eligible warp that became eligible first (ties to the lower number).
When pairing is enabled (ring register CONTROL), it adds as partner the eligible warp of the same half with the same top
PC whose thread count fits (the two counts add up to 32 or less), again the one that became eligible first. Retiring
warps are never paired. The PC compare and the count check for a warp are registered in a match matrix over the two
cycles after its head changes, so a warp can join a pair only from the second cycle after its top was written. It can
be picked alone at once, so the six-cycle latency holds.

The group's lanes are mapped as follows. Warp a's threads keep their own lanes (lane i carries thread i of warp a). In a
pair, warp b's threads fill the lanes that warp a leaves free, in ascending order of thread and of lane. Each lane's
source is {warp select, thread[4:0]}, where warp select is 0 for warp a and 1 for warp b. A retire group has no valid
lanes.

Shared units
------------

The barrier spill unit holds the spill-out queue shared by the halves: an output register at the west edge in front
of a four-slot buffer, which together never hold more than the four words that the credits allow. A BMOV_OUT takes a credit when C1
applies it, and C1 holds a BMOV_OUT in a cycle that starts with fewer than two free credits, since the two halves can
each apply one in the same cycle. A held BMOV_OUT stops its half's C1, and ``crh_ready`` falls once the skid buffer is
full. A BMOV_OUT that is dropped as malformed takes no credit. The barrier word is read in C2 and enters the queue three
cycles after C1, and its credit returns one cycle after the word leaves on ``spill_out_``. Within a half the spill order
is kept, and half 0 goes first when both enter in one cycle. A stream of BMOV_OUT is therefore limited by the credit
loop to about half a transfer a cycle.

The ring node sits in the ``ring_clk`` domain at the west edge. Its registers and protocol are in the interface
specification.

Clocks, resets and test
-----------------------

``clk`` (1.06666 ns) enters at the middle of the north edge and clocks everything except the ring node. ``ring_clk``
(10 ns, asynchronous to ``clk``) clocks only the ring node. Configuration crosses to the core through two-stage
synchronizers (``rcu_sync``), and status returns by a four-phase request and acknowledge handshake with held data.

Every flip-flop uses a synchronous reset behind ``rcu_reset_sync``, because no ASAP7 scan flip-flop has an asynchronous
reset. Each reset must be held for at least two cycles of its own clock.

A reset of one domain is also carried into the other. The domain in reset raises a reset request, which is held until
the other domain has acknowledged it through a synchronizer and the domain has left reset, so a reset pulse shorter
than the other clock's period is never missed. While the request or its acknowledge is up, both sides of every
handshake between the domains are held idle.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` (core)
     - All core state is cleared: every warp idle, queues and sequencers empty, status errors clear. ``crh_ready``,
       ``spill_in_ready``, ``igh_valid`` and ``spill_out_valid`` are low until three ``clk`` edges after ``rst_n``
       rises. The ring registers keep their values, and the status handshake restarts once the request is
       acknowledged. Memory contents are not cleared; LAUNCH writes what a warp needs.
   * - ``ring_rst_n`` (ring)
     - The ring registers return to their reset values (pairing enabled) and ``ring_out_valid`` is low. The core keeps
       running, and the synchronized configuration follows the reset values.

No port accepts a transfer, and no port drives valid, while the logic behind it is in reset.

Scan is full: every flip-flop is on a chain. Eight balanced core chains run on ``clk`` and one chain in the ``ring_clk``
domain, with ports ``scan_in[8:0]`` and ``scan_out[8:0]`` (chain 8 is the ring chain). No chain ends on a
synchronizer's first stage. The core chains are ordered once the clock tree is built: a walk through the tree takes
the flip-flops of one leaf after another, so that a shift hop crosses between leaves only where a leaf ends. The head
clock gates are integrated clock gates whose test enable is ``scan_en``. Mode ``shift`` runs both clocks at 10 ns with
``scan_en`` high.

``scan_en`` reaches every enable pin through four buffers in series: a root at the centre of the core, one buffer
for each of four columns, one for each of four regions in a column, and one for each tile of at most 48 enable pins.
The tree is built after global placement and kept out of repair.

Each SRAM clock pin has a clock buffer of its own on the register tree, fed where it arrives near the mean arrival of
the flip-flops that feed the SRAM and take its outputs.

Floorplan
---------

The outline is 1.5:1, long east-west. The halves are mirror images about the vertical centre line. The macros form a
spine down the middle: per half, an outer column of the four split-stack macros and the wait and exit file, with pins
facing that half's logic, and an inner column of the two reconvergence macros and the barrier file, with pins facing a
centre channel that holds their command flip-flops. Each half's logic runs from its ``cr`` pins on the north edge
through the head file beside the spine to pick, compaction and the ``ig`` output flip-flops on the south edge, so the
compaction outputs cross no macro.

The keep-out is 12 x 12 um, centred 40 um from the west die edge on the horizontal midline, in half 0's logic. It has a
hard placement blockage and routing blockages on M1 to M4, power rails included. The spill and ring logic sits at the
west edge. The east edge carries no macro and no pin, and a 10 um strip along it is held at low placement density.

Signal routing uses M1 to M7. The power grid has M1 and M2 rails, straps on M5, M6 and M7, M8 straps and M9 straps,
with the block's supply pins on M9. The M9 straps have a pitch of 21.6 um, which is the pitch of the streaming
multiprocessor's own M9 grid, so the block's straps lie on the multiprocessor's. M8 carries only the block's supply,
with a pair of straps every 5.4 um. Each macro has straps of its own over it: M5 every 1.08 um, M6 and M7 every 2.7 um,
joined to its M4 supply pins below and to M8 above. The macros draw about two thirds of the block's current; with only
the core's straps crossing them, the first routed design dropped 20.6% at a two-port macro. Static drop is judged with
a source every 21.6 um along each M9 strap, at the points where the multiprocessor's grid feeds it.

Synthesis and repair leave out AO221x1 and AO32x1 (and their x2 flavours). In the first routed design these cells
carried 1.05 and 0.42 detailed-routing markers on M1 and M2 per cell, against 0.03 or less for most others, 7,053 of
the 10,064 markers on those layers.

Logic cells are LVT. Synthesis maps no SLVT cell, and timing repair may swap a cell on a failing path to its SLVT
flavour, within the requirement's 35% of the cells. The clock gates are RVT, the only flavour of the kit's ICG.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - period
     - 1066.66 ps
     - 937.5 MHz
   * - input delay on ``cr*``
     - 480 ps
     - 45%
   * - output delay on ``ig*``
     - 427 ps
     - 40%
   * - spill ports
     - 480 ps in, 480 ps out
     - 45% of ``clk``
   * - ring ports
     - 4000 ps
     - 40% of ``ring_clk``
   * - head flip-flops
     - 244 per warp, 7,808 at 32 warps
     - field table above
   * - macro area
     - 5,061 um2
     - 8 x 361 + 4 x 375 + 2 x 234 + 2 x 102
   * - hold buffers at macro inputs
     - 2,300 to 5,800 cells
     - 1,156 inputs, two to five buffers each (about 58 ps of hold at FF)
   * - core at 50% utilization
     - 229.77 x 153.36 um (35,237 um2)
     - frozen netlist: 12,531.3 um2 of standard cells with scan plus 5,061.9 um2 of macros, divided by 0.5, at 1.5:1,
       rounded up to whole sites and rows
   * - die
     - 231.93 x 155.52 um (36,070 um2)
     - the core with a margin of 1.08 um (four rows) on each side
   * - ``clk`` insertion delay at SS
     - 450 ps at most
     - an ``ig*`` output has 640 ps after the edge, less about 190 ps for clock to output and the output buffer
   * - ``clk`` skew at SS
     - 100 ps at most
     - under a tenth of the period: latest minus earliest arrival over every flip-flop and macro clock pin, without
       the derate
   * - ``ring_clk`` insertion delay and skew at SS
     - 1000 ps and 200 ps at most
     - a tenth and a fiftieth of the ring period
   * - utilization after routing
     - 70% at most
     - cell area over core area less macros, with taps, tree, repair and hold buffers in
   * - SLVT cells
     - 35% of the cells at most
     - requirement
   * - cells at 24 warps
     - 97,646 (97,358 logic cells), routed logic cells within 10% of that
     - synthesis by unit (Planned size)

Planned size
~~~~~~~~~~~~

The planned size is the cell count of the RTL at 24 warps with every unit and macro at the size that this
specification requires. It was measured by ``make size``, which synthesizes the RTL with the flow's cells, mapping and
period but keeps every module apart (run size-units, recorded with the size at first synthesis in the run records).
Nothing is padded and no function is left out.

.. list-table::
   :header-rows: 1

   * - unit (both halves where per half)
     - cells
     - flip-flops
     - inverters
   * - ``rcu_result_stage``
     - 13,136
     - 1,096
     - 2,501
   * - ``rcu_head_file``
     - 22,298
     - 6,048
     - 6,122
   * - ``rcu_head_update``
     - 12,677
     - 720
     - 1,469
   * - ``rcu_stack_memory``
     - 9,862
     - 1,624
     - 1,888
   * - ``rcu_pick``
     - 11,362
     - 724
     - 1,317
   * - ``rcu_compact``
     - 13,615
     - 1,464
     - 2,154
   * - ``rcu_issue_stage``
     - 12,722
     - 2,645
     - 2,123
   * - ``rcu_spill``
     - 1,639
     - 269
     - 283
   * - ``rcu_ring_node``
     - 319
     - 93
     - 74
   * - ``rcu`` (reset synchronizers and feed-through buffers)
     - 16
     - 4
     - 2
   * - total
     - 97,646
     - 14,687
     - 17,933

``rcu_half`` only connects its units and has no cells of its own. The total holds 24 clock gates, 288 buffers and
ties, and 97,358 logic cells. The 16 macros are not counted.

The requirement's estimate of about 50,000 cells is exceeded for these reasons:

* Every flip-flop brings an inverter. The kit's only scan flip-flop (SDFHx1) has an inverted output alone, so
  synthesis maps to DFFHQNx1 and inverts its output, and scan insertion keeps that inverter. The 14,687 flip-flops
  and their inverters make up 30% of the cells.
* The head file holds 252 flip-flops a warp, the 244 head bits and eight registered write choices, 6,048 at 24
  warps. Every head bit chooses between C1's write bus, its refill port and its own value, which adds about 1.6
  cells a bit beside the flip-flop and its inverter.
* The output stage of each half holds five groups of 264 bits (the output register and four queue entries), so that
  a group can leave every cycle behind a registered ``igh_ready``. That is 2,645 flip-flops and the read multiplexer
  in front of the output register.
* Pick and compaction take about 12,500 cells a half. The pick keeps the age order of 12 warps and a registered match
  matrix (PC compare and thread-count fit) over every pair of its warps, and compaction forms the prefix counts of two
  32-bit masks and the compress and spread networks of 32 lanes with 6-bit sources, registered between I1, I2 and I3.
* C1 reads and rewrites one of 12 heads of 244 bits in one cycle, and C0 forms every warp's predicates for C1 from
  its own flip-flops (reconvergence test, empty and covering masks, yield test, barrier match and half thread
  count), which the result stage and the head update carry at about 13,000 cells each.

The flat netlist that the flow builds has 92,245 cells at synthesis and 92,230 logic cells after routing (run
route-3), 5.3% fewer than the planned size, because flat synthesis merges logic and propagates constants across the
units' boundaries. Its chains hold 14,629 flip-flops, 58 fewer. The routed logic-cell count must lie within 10% of the
planned 97,358.

RTL freeze
----------

The RTL is frozen as of commit 3b15d10. Its synthesized netlist with scan flip-flops has 12,531.3 um2 of standard
cells, which with the macros at the starting utilization of 50% gives the core and the die above. The die area of
36,070 um2 is the outline's goal from here on. A later change to the RTL needs a reason from a report, a review
finding or a failing test, and is listed here with that reason.

The floorplan takes the outline from the frozen figure of 12,531.3 um2, not from the netlist at hand, so that later
changes to synthesis leave the outline as it is. Leaving out AO221 and AO32 (see Floorplan) raised the synthesized
standard-cell area to 12,837.8 um2 (+2.4%) with the RTL unchanged.
