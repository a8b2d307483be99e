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
spill port, and each half has seven macros of its own, so the halves never contend.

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
     - Reconvergence points (levels), each a PC, a barrier index and a kind (BSYNC or WARPSYNC). The top entry is in
       the head, up to 32 deeper entries in memory. The head also keeps copies of the deeper levels that a pop can
       reach (Reconvergence levels in the head).
   * - barrier masks B0 to B7
     - The threads that must meet at a reconvergence point. The masks are in memory, their valid bits in the head.
   * - wait mask W
     - Threads that have arrived at a BSYNC or WARPSYNC and wait there. In the head.
   * - exit mask X
     - Threads that have exited, and threads that were never launched. In the head.
   * - reconvergence mask R
     - In the head. The top entry's barrier mask less X.
   * - pending mask
     - R AND NOT W, the threads that the top point still waits for. It is formed where it is used and not stored.

With R, W and X in the head, C1 forms every mask it needs from flip-flops. Exited threads are removed from a barrier
mask whenever the mask is used, so the stored barrier words may still hold them.

The head of each warp contains:

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - split top: valid, PC, mask
     - 1 + 28 + 32
   * - split top: thread count, count known
     - 6 + 1
   * - split second: valid, PC, mask, arriving from memory
     - 1 + 28 + 32 + 1
   * - split second: thread count, count known
     - 6 + 1
   * - split entries in memory
     - 6
   * - reconvergence top: valid, PC, barrier, kind, arriving from memory
     - 1 + 28 + 3 + 1 + 1
   * - reconvergence mask R
     - 32
   * - reconvergence entries in memory
     - 6
   * - same-thread run: length, barrier set
     - 3 + 8
   * - next level: PC, barrier, kind, arriving from memory
     - 28 + 3 + 1 + 1
   * - enclosing level: state, PC, barrier, kind, reconvergence mask E
     - 2 + 28 + 3 + 1 + 32
   * - barrier valid bits
     - 8
   * - wait mask W, exit mask X
     - 32 + 32
   * - state (idle, active, retiring)
     - 2

That is 399 flip-flops a warp. The frozen RTL has 244 in the head and a five-bit half thread count beside it, which the
two counts above replace, so a warp gains 150. Every head sits behind one clock gate per warp. The synchronized core
reset is ORed into every gate's enable, so a reset reaches warps that see no traffic.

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
  R and W zero. X becomes the inverse of the mask, so threads that were not launched count as exited. The warp
  becomes active.

BRA
  Let M = mask AND T. If M equals T the path continues at target_pc, and if M is zero at next_pc. Otherwise the warp
  diverges into the taken path (target_pc, M) and the other path (next_pc, T AND NOT M). The path with more threads
  becomes the top and the other the second entry, and the taken path goes on top when the counts are equal. The old
  second entry, if any, is pushed to memory.

BSSY b
  Barrier b is written with T and marked valid. A reconvergence entry (target_pc, b, BSYNC) is pushed, and the old
  reconvergence top goes to memory. R becomes T, since active threads neither wait nor have exited.

BSYNC
  With no reconvergence entry the BSYNC passes and the path continues at next_pc. Otherwise the path's threads arrive:
  T is added to W and the top is popped. The barrier operand is not compared with the reconvergence top, because
  threads that broke out of an inner region arrive at an outer point while the inner one is still on top, and W keeps
  them until their point is reached.

WARPSYNC m, b
  Let L = m AND NOT X, the live threads to synchronize. T must lie within m. If L lies within T the WARPSYNC passes
  and the path continues at next_pc. Otherwise, if the reconvergence top is (WARPSYNC, b) this is a later subset and
  it arrives as at BSYNC. Otherwise it is the first subset: barrier b is written with L AND NOT W and marked valid, a
  reconvergence entry (next_pc, b, WARPSYNC) is pushed, R becomes L AND NOT W, T is added to W and the top is popped.
  Threads of m that already wait at an outer point are a fault of the program. They are left out of the new point,
  which therefore does not wait for them.

BREAK b
  Let M = mask AND T. M is cleared in barrier b. If b is the reconvergence top's barrier, M is also cleared in R, and
  the reconvergence test runs. The path runs on.

YIELD
  The path continues at next_pc. If a second entry exists, a reconvergence entry exists and the union of the top and
  second masks lies within the pending mask, the top and second entries are swapped, so the sibling path runs next.

EXIT
  Let M = mask AND T. M is added to X and removed from R and from the top. If X then holds every thread, the warp
  retires at once (see Retirement). Otherwise the top continues at next_pc if it keeps threads, and is popped if it
  does not.

BMOV_OUT b
  The stored word of barrier b is sent on ``spill_out_`` and barrier b becomes invalid. The word may still hold exited
  threads. The path runs on.

BMOV in (``spill_in_``)
  Applied to an active warp. Barrier b is written with the transferred mask and marked valid. If b is the
  reconvergence top's barrier, R becomes mask AND NOT X and the reconvergence test runs.

Popping the top
  The second entry becomes the top. When entries remain in memory the deepest one in the head is refilled from memory
  (the arriving flag is set until it is written), otherwise the second entry becomes empty.

Reconvergence test
  The test runs after every operation that ends a path, after BREAK, after a BMOV in onto the top's barrier, and on a
  level that has just become the top. It succeeds when a reconvergence entry exists, its barrier is valid and the
  pending mask is zero. Then:

  1. the reconverged path (reconvergence PC, R) is formed from the head,
  2. R's threads are cleared in W, and the barrier becomes invalid,
  3. the reconvergence top is popped, and the next level becomes the top with R set to its barrier mask less X, or to
     zero when its barrier is invalid at that point. With no further level the reconvergence stack becomes empty,
  4. if the reconverged path has no threads (all of them exited) nothing is pushed, and the test runs again on the
     new top,
  5. otherwise the path is pushed. After an operation that ended the path, it becomes the top. After BREAK, a BMOV in
     or the test of a level that has just become the top, it goes below the current top when there is one, because
     that path is running, and becomes the top otherwise.

  Step 4 can pop several levels for one operation. C1 pops them in the operation's cycle from the copies in the
  head where it has them (Reconvergence levels in the head). An operation writes at most one split entry and one
  reconvergence entry to memory, and C1 reads none.

Retirement
  When an operation leaves the warp active with no split entry and no reconvergence entry, or an EXIT leaves no live
  thread, the warp becomes retiring and sends exactly one group with ``igh_retire`` set. An EXIT that leaves no live
  thread clears both stacks. No split entry can remain then, since every path holds live threads, and the
  reconvergence levels it clears could only have reconverged empty paths (or waited for a BMOV in that no thread is
  left to issue). A new LAUNCH is accepted once the retire group has been picked for issue. The new groups still leave
  after the retire group, since the output stage keeps their order.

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
     - no error; the point waits until BMOV restores the barrier, and R stays zero until then unless an operation sets
       it
   * - ``spill_in_`` warp whose local number is at or beyond NUM_WARPS/2, or a warp that is not active (idle or
       retiring)
     - transfer dropped, malformed bit

Memories
--------

Each half has seven macros. Every macro input is driven from a flip-flop placed beside it.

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

v is the local warp number and depth the entry's position in memory (0 is the oldest). Kind is 0 for BSYNC and 1 for
WARPSYNC. The wait and exit masks are kept in the head, so the wait and exit file of the requirement (one
fakeregfile_32x46 a half) is not used, and the unit has 14 macros (see RTL freeze).

Each warp has 34 split entries (two in the head) and 33 reconvergence entries. At most 32 disjoint paths exist, so the
split stack cannot overflow without a fault of the program. A control result makes at most one access to each
single-port macro: the write of a push, or the read that refills the split second entry. A pop of the reconvergence
stack only lowers the count of entries in memory, and the entries it leaves are read back by the sequencer.

A barrier word that has not been written since the warp's LAUNCH is undefined, and a BREAK or BMOV_OUT on it leaves or
sends an undefined word. The barrier file is written with its bit mask, so no write needs a read: cleared bits on
BREAK, full words on BSSY, WARPSYNC's first subset and BMOV in. Its reads come from C2 (BMOV_OUT) and from the half's
sequencer, C2 first. A barrier write reaches the file two cycles after its C1 operation. A sequencer read of a word
waits while a write of that word from an earlier operation is still to be made, and a job whose word a later
operation writes starts again (Sequencer), so every value written into the head sees every earlier write.

Reconvergence levels in the head
--------------------------------

C1 pops reconvergence levels without reading memory. Besides the top, the head keeps copies of the levels that a pop
can reach in one operation.

The same-thread run is the sequence of levels directly below the top whose barrier mask less X equals R. The head
records its length (0 to 7) and the set of its barrier indices, which are distinct and differ from the top's, so the
length cannot exceed seven. The run's masks are not stored, since they equal R. The first level of the run is the
next level, and the head keeps its header (PC, barrier, kind).

The enclosing level is the nearest level below the run, normally the first one with threads outside R. The head keeps
its header and its reconvergence mask E (its barrier mask less X). Its state is one of these:

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - none
     - The run reaches the bottom of the stack.
   * - known
     - Header and E are in the head.
   * - waiting
     - The header is in the head, but E is not known, because the level's barrier was invalid when it was read or its
       index is also used by the top or the run. Such a level becomes the top with R zero and cannot reconverge before
       a BMOV in restores its barrier while it is the top, which sets R.
   * - unknown
     - The sequencer is reading the levels below the run.

The run and the enclosing level keep their entries in memory. With D entries in memory and a run of length n, the
next level is entry D-1 and the enclosing level entry D-1-n. A pop of k levels lowers D by k.

The copies change with the operations as follows. M is the operation's mask AND T, and N the mask of a new
reconvergence entry (T for BSSY, L AND NOT W for a WARPSYNC first subset).

.. list-table::
   :header-rows: 1

   * - event
     - run and enclosing level
   * - push (BSSY, WARPSYNC first subset)
     - If R equals N and the new barrier is neither the old top's nor in the run, the old top joins the run as its first
       level and becomes the next level. Otherwise the old top becomes the enclosing level, known with E = R, or waiting
       when its barrier is invalid or the new barrier equals it, and the run is emptied. A warp that had no
       reconvergence entry gets an empty run and state none.
   * - EXIT
     - M is cleared in E. If E then lies within R, the state is known, and the enclosing barrier is valid and is
       neither the top's nor in the run, the enclosing level joins the run as its last level (as the next level when
       the run was empty), and the state becomes unknown.
   * - BREAK b, or BMOV in onto b (E' = transferred mask AND NOT X)
     - b is the top's barrier: the run is emptied, and if it had levels, the next level becomes the enclosing level,
       known with E = R as it was before the operation. b is the next level's barrier: the next level becomes the
       enclosing level, known with E = R AND NOT M (BREAK) or E' (BMOV in), and the run is emptied. b is another run
       barrier: the run is cut to the next level and the state becomes unknown. b is the enclosing barrier and neither
       the top's nor in the run: BREAK clears M in E, and BMOV in sets E = E' and the state known. While the next
       header is arriving, its barrier is not known, so an operand equal to the top's barrier or in the run set empties
       the run and leaves the state unknown.
   * - BMOV_OUT
     - No change besides the barrier's valid bit.
   * - BRA, YIELD, arrival at BSYNC or WARPSYNC
     - No change. An arrival changes only W.
   * - reconvergence, path with threads
     - Run not empty: the next level becomes the top with R unchanged (zero if its barrier is invalid) and its header
       from the head, and leaves the run. If the run keeps levels, the sequencer reads the new next header (next level
       arriving). If the next header was itself still arriving, the top is arriving instead. Run empty, state known or
       waiting: the enclosing level becomes the top with R = E (zero when waiting, or when its barrier is then invalid),
       and the state becomes unknown. Run empty, state unknown: the level below becomes the top and is read by the
       sequencer (top arriving). State none: the stack becomes empty.
   * - reconvergence, path without threads (collapse)
     - If every run barrier is valid, the top and the whole run pop, and their barriers become invalid. The enclosing
       level, when known or waiting, then becomes the top with R = E less the threads that the operation removes from E
       (zero when waiting, or when its barrier is then invalid), and its test runs in the same cycle. If it fails, the
       level stays the top and the state becomes unknown. If it succeeds with threads, the path is pushed and the level
       below becomes the top, read by the sequencer (top arriving). If it succeeds without threads, the level pops too,
       and the level below is read and then tested by an internal test. With state unknown, the level below the run
       becomes the top, read and then tested the same way. Where no level is left below, the stack becomes empty. If a
       run barrier is invalid, only the top pops, the next level becomes the top with R zero, and its test runs as an
       internal test.
   * - LAUNCH, retirement
     - Run empty, state none, nothing arriving.

The test of a new top runs in C1 only in the collapse above. Any other level that becomes the top with an empty
pending mask (after a top refill or a collapse stopped by an invalid barrier, or in a program whose reconverged path
lies outside its enclosing region) is tested by an internal test.

Sequencer
~~~~~~~~~

Each half has one sequencer, which reads reconvergence levels from memory in the background. It holds at most one job
per warp, and a newer job of a warp replaces the older one.

.. list-table::
   :header-rows: 1

   * - job
     - reads
     - writes into the head
   * - top refill
     - the header of the entry that became the top, then its barrier word
     - the top's header and R = word AND NOT X (zero if the barrier is invalid), then continues as a scan
   * - next header
     - the header of entry D-1
     - the next level's header, or the top's when the top is arriving instead (R then becomes zero if that barrier is
       invalid)
   * - scan
     - from entry D-1-n down: each level's header, then its barrier word
     - the levels in turn, as run levels or as the enclosing level, or state none at the bottom

A scanned level joins the run when its barrier is valid, its index is neither the top's nor already in the run, and
its word less X equals R. The first level that fails becomes the enclosing level, known when its barrier is valid and
its index is new, and waiting otherwise. The scan stops there or at the bottom, so it reads at most eight levels. When
a top refill lands with a zero pending mask and a valid barrier, the sequencer asks C1 for an internal reconvergence
test, which C1 takes in the cycle after that write, ahead of ``crh_``.

Top refills go first, then next headers, then scans, and among jobs of one kind the warp that asked first. A job reads
its warp's reconvergence stack bank, and two cycles later the barrier file, in cycles in which C2 does not use them
(pushes on the stack, BMOV_OUT reads on the barrier file). A scan reads one level a cycle. Without contention a header
is in the head three cycles after the C1 operation that asked for it (edge t+5 for a result accepted at edge t), and a
header with its mask six cycles after (t+8). Each further level of a scan adds a cycle. A read waits one cycle for each
read of a job ahead of it and for each cycle in which C2 uses its macro, so a top refill waits only for the reads of
other top refills (at most 11 at 24 warps and 15 at 32) and for C2.

A job writes the head through the fill port at an edge at which C1 does not write its warp and no result of its warp
enters C1, so no result ever meets a fill that its predicates did not see. The values are formed at that write from
the head's X, R and barrier valid bits, so EXITs and BMOV_OUTs since the reads are included. A job starts again from
its first read when, after it has read, an operation of its warp pushes or pops the reconvergence stack, writes a
barrier word that the job has read, or changes R by a BREAK or BMOV in on the top's barrier. It then does what the
head's new state asks for. A LAUNCH of the warp and a core reset end it.

Refilling the split second entry is a single read of the split stack, made by C2 and written through a second fill
port three cycles after C1 (t+5). A per-half count unit forms the thread count of a split entry written without
one (a refilled second, or a reconverged path that C1 puts on top or below it) from the head in the two cycles after
the write. Its write gives way to a C1 write of the same warp's split entries, after which it starts again if the count
is still not known.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - work
   * - C0
     - t (accepted)
     - input register at the north edge, skid buffer, predecode, and the result's predicates
   * - C1
     - t+2
     - reads and rewrites the warp's head in one cycle: divergence, pops, yield and reconvergence tests, the collapse
       of empty levels; beside it, the predicates of the next result of the same warp
   * - C2
     - t+3
     - C1's outcome, registered in compact form at t+2, becomes the macro commands beside the macros and the
       sequencer's jobs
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
when the warp is the oldest eligible one. This holds for every operation that ends a path, WARPSYNC included, since X
is in the head. A reconverged path is formed in C1 from flip-flops, whether its level was the top or an enclosing level
reached by a collapse, so it meets the same six cycles.

Every thread of a region exiting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last EXIT of a region pops the emptied levels in its C1 cycle. In the cases below the regions are opened in
the order given, and the last EXIT is accepted at edge t.

.. list-table::
   :header-rows: 1

   * - case
     - the last EXIT's C1 cycle
     - next group
   * - every live thread of the warp exits, at any depth of nesting
     - retirement, both stacks cleared
     - retire group, t+6
   * - one level: b0 over threads 16 to 31 of a path whose sibling (threads 0 to 15) waits in the split stack
     - b0 pops, and the sibling becomes the top
     - sibling, t+6
   * - one level: b0 over every thread, threads 0 to 15 wait at its BSYNC
     - b0 reconverges with threads 0 to 15
     - t+6
   * - two levels: b0 over every thread (threads 0 to 15 wait at its BSYNC), b1 over threads 16 to 31
     - b1 pops, b0 (enclosing, known) becomes the top and reconverges
     - t+6
   * - three levels: b0 over every thread (threads 0 to 15 wait at its BSYNC), b1 and b2 over threads 16 to 31
     - b2 and the run b1 pop, b0 (enclosing) reconverges
     - t+6
   * - three levels: b0 over every thread, b1 over threads 8 to 31, b2 over threads 16 to 31; threads 0 to 7 wait at
       b0's BSYNC and 8 to 15 at b1's
     - b2 pops, b1 (enclosing) reconverges with threads 8 to 15, and b0 is read back as the top (in the head at t+8,
       before the path's first result)
     - t+6
   * - the enclosing level has no live thread left, or its copy is not yet made (state unknown)
     - the top, the run and the enclosing level pop, the level below is read (t+8) and tested by an internal test in
       the next cycle
     - t+13

The last case misses the required eight cycles. Its reconverged path can be formed only from the level below the
enclosing copy, whose mask needs a stack read and a barrier read (five cycles after C2) and then a C1 cycle. It occurs
when the enclosing level's other threads exit after its copy was made without the copy joining the run (its barrier is
then invalid or shared with the top or the run), or when the top empties within about six cycles of the operation that
left the state unknown (a promotion or a join), which needs a path to run and end in that time. The exits run keeps
measuring it as ``exit_cascade_latency``.

Predicates
~~~~~~~~~~

C1 uses decisions on the warp's head that are formed for the result in C0 and registered with it.

.. list-table::
   :header-rows: 1

   * - predicate
     - formed as
   * - majority (BRA)
     - twice the mask's thread count at least the top's count
   * - covers, outside (BRA, BREAK, EXIT)
     - T AND NOT mask is zero, mask AND NOT T is not zero
   * - test (BSYNC, WARPSYNC, BREAK, EXIT)
     - a top entry with a valid barrier, and R AND NOT W AND NOT A zero, where A is T for an arrival and the mask for
       an EXIT or a BREAK of the top's barrier
   * - empty
     - R AND NOT the mask (EXIT, BREAK of the top's barrier) is zero
   * - yield
     - a second split entry and a reconvergence entry, and (T OR S) AND NOT (R AND NOT W) zero
   * - WARPSYNC pass, match
     - mask AND NOT X AND NOT T is zero, the top is (WARPSYNC, operand)
   * - same threads (BSSY, WARPSYNC first subset)
     - R equals N
   * - last live threads (EXIT)
     - X OR mask is all ones
   * - enclosing free, test, empty
     - state known and the enclosing barrier valid and neither the top's nor in the run; with that, E AND NOT W AND
       NOT (threads removed from E) zero; E AND NOT (threads removed from E) zero
   * - run ready, enclosing joins (EXIT)
     - every run barrier valid; E AND NOT M within R AND NOT M, with the conditions for a join
   * - barrier matches
     - the operand against the barriers of the top, the next level and the enclosing level, and the run set

The predicates are formed against the head that the result meets in C1. When C1 does not write the result's warp at the
edge at which the result enters C1, they come from the warp's flip-flops: each warp has its zero tests beside its head,
and only their one-bit outcomes pass the warp select. When C1 does write that warp (the result follows another result,
an internal test or a transfer of the same warp), they are formed in C1 beside the head write, from the new head values
that C1 is about to write, before these fan out to the head file, and from the result's fields held in C0, and they are
registered with the result at that edge. Apart from the waits listed below, a result therefore does not wait because the
operation ahead of it changed its warp. The sequencer's fills land only at edges at which no result of their warp enters
C1, and the split refill changes only the second entry, which no result reads while it arrives, so neither needs
forwarding.

The forwarded predicates are zero tests of 32-bit masks. After the new head values they take one gate level to combine a
value with the result's mask, a three-level reduction (NOR4, NAND4, NOR2) and one level for the choice into the C1
register, five levels in all. After the same values the head write takes two levels of fan-out buffers to the half's
heads (twelve at 24 warps, sixteen at 32), one or two levels of field input select, and the wiring across the head file.
The forwarding logic sits between the head update and the C1 register, so its wires are short, and its depth matches the
head write's. The majority needs no popcount there. C1 forms the new top's thread count by adding and subtracting the
six-bit counts of its result's mask, the top and the second (four levels, beside the mask path), and the forwarded
decision compares it with twice the next mask's count, formed in C0 (three levels). A top or second that C1 takes from a
reconvergence mask has no count until the count unit has formed it.

C1 itself gains one level of choice on the reconvergence fields and the top mask, for the collapse and the enclosing
level's test. Moving the majority decision into C0 takes the six-bit addition and compare out of C1's path choice, about
four levels, which is expected to pay for it. If placement still shows C1 short of time, the enclosing level's test in
the collapse cycle is the first logic to leave C1. The enclosing level then becomes the top at the collapse and is
tested by an internal test in the next cycle, which puts its group at t+7 and takes one C1 cycle for each such collapse.

BMOV in
~~~~~~~

A transfer from ``spill_in_`` passes C0 like a result. There its word less X, its reconvergence test and its effect on
the warp's barrier bits, R and the copies are formed and registered. It is applied at the first edge after that at which
C1 does not apply a result of its warp accepted before it: through the fill port when C1 does not write its warp at that
edge, and ahead of C1's operation when C1 applies a later result of its warp, which then reads the restored head. The
transfer has the fill port before the sequencer. A result of its warp that is in C0 while the transfer is registered and
not yet applied has its predicates formed with the transfer's values. A transfer takes a C1 cycle only when its
reconvergence test passes, because the reconvergence must then be applied. A transfer waits, like a result, while its
warp's top is arriving.

Waits
~~~~~

A result waits in the C1 register, with ``crh_ready`` low once the skid buffer behind it is full, only in these cases.

.. list-table::
   :header-rows: 1

   * - wait
     - cause
     - at most
   * - a BRA whose top count is not known
     - its warp's top was written without a count (a reconverged path, or a refilled second that was popped) in one of
       the two cycles before
     - three cycles
   * - an operation that reads or replaces the split second (BSYNC, WARPSYNC and EXIT that pop, YIELD, a diverging
       BRA) while it arrives
     - a pop of its warp in one of the three cycles before
     - four cycles
   * - any result of a warp whose top is arriving
     - a reconvergence that reached a level with no copy in the head
     - one cycle after the sequencer writes the top (at t+5 for a header and t+8 for a header with its mask, later by
       the jobs ahead)
   * - a BRA, BREAK or EXIT with mask bits outside T
     - clipping
     - one cycle
   * - a BMOV_OUT
     - fewer than two spill-out credits (Shared units)
     - the credit loop

The first two need a result that follows a path-ending result of the same warp at once, that is a result of a path
that has not yet been issued. The third needs the warp's reconverged path to report before the top is written, which
without contention takes a front end faster than two cycles from issue to result (the testbench draws four to eight).
So none of them is expected in the workload, and each is bounded as given.

Throughput
~~~~~~~~~~

Each port can carry one transfer every cycle, sustained, for any NUM_WARPS from 24 to 32. ``crh_ready`` is low only in
reset, for the waits above, and while an internal reconvergence test or a transfer whose test passes takes C1.
Back-to-back results of one warp do not lower it, apart from the first two waits, which follow only a path-ending
result, and a transfer takes no C1 cycle otherwise. Note that a stream of BMOV_OUT is bounded by the spill-out credits,
not by the port. Each half issues a group in every cycle in which it has an eligible warp and ``igh_ready`` is high.
Behind a low ``igh_ready`` the output stage holds up to five picked groups (the output register and four queue entries),
and the pick stops only when all five are taken.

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

``scan_en`` reaches every enable pin through five buffers in series: the port buffer, a root at the centre of the
core, one buffer for each of four columns, one for each of four regions in a column, and one for each tile of at most
48 enable pins. The tree is built after global placement and kept out of repair.

Each SRAM clock pin has a clock buffer of its own on the register tree, fed where it arrives near the mean arrival of
the flip-flops that feed the SRAM and take its outputs.

Floorplan
---------

The outline is 1.5:1, long east-west. The halves are mirror images about the vertical centre line. The macros form a
spine down the middle: per half, an outer column of the four split-stack macros, with pins facing that half's logic,
and an inner column of the two reconvergence macros and the barrier file, with pins facing a centre channel that holds
their command flip-flops. Each half's logic runs from its ``cr`` pins on the north edge through the head file beside
the spine to pick, compaction and the ``ig`` output flip-flops on the south edge, so the compaction outputs cross no
macro. The place of the frozen design's wait and exit file in the outer column is left to standard cells.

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
     - 399 per warp, 9,576 at 24 warps, 12,768 at 32
     - field table above
   * - flip-flops in all, estimate
     - about 17,600 at 24 warps
     - 14,629 in the routed frozen design, plus 3,720 in the heads (155 a warp), less the 120 of the old half counts,
       less about 1,060 of the wait and exit write queue, the refill job queue and the WARPSYNC and wait-row stages,
       plus about 420 of sequencer fill registers and C0 forwarding and transfer registers
   * - macro area
     - 4,856 um2
     - 8 x 361 + 4 x 375 + 2 x 234
   * - hold buffers at macro inputs
     - 1,900 to 4,700 cells
     - 948 inputs (the frozen design's 1,156 less the 208 of the two wait and exit files), two to five buffers each
       (about 58 ps of hold at FF)
   * - core at 50% utilization
     - 229.77 x 153.36 um (35,237 um2)
     - frozen netlist: 12,531.3 um2 of standard cells with scan plus 5,061.9 um2 of macros, divided by 0.5, at 1.5:1,
       rounded up to whole sites and rows
   * - die
     - 231.93 x 155.52 um (36,070 um2)
     - the core with a margin of 1.08 um (four rows) on each side
   * - standard cells after routing, estimate
     - about 18,000 um2 at 24 warps, about 21,600 um2 at 32
     - 14,643 um2 routed (run route-3), plus 3,600 head flip-flops at 0.57 um2 (scan flip-flop, output inverter and
       input select, from a synthesis of the head file) and 30 um2 a warp of read select and zero tests, plus 10% for
       repair and hold buffers, plus about 1,000 um2 of new shared logic, less about 650 um2 of removed logic; at 32
       warps the routed figure scaled by the synthesized ratio of 32 to 24 warps (1.174)
   * - logic cells after routing, estimate
     - about 114,000 at 24 warps
     - 92,230 routed, plus about 10,800 cells of head flip-flops and their selects and about 11,000 of read selects and
       zero tests
   * - utilization after routing, estimate
     - about 60% at 24 warps, about 72% at 32
     - the cell estimate and taps over 30,381 um2 (core less macros)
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

The 70% limit allows 21,267 um2 of cells and taps in this outline, about 3,200 um2 more than the 24-warp estimate. The
outline therefore holds the 24-warp build, and a 32-warp build would need a larger one. The estimates rest on the
routed frozen design and a synthesis of its head file, not on a synthesis of the new RTL, and are checked by its first
synthesis and placement.

RTL freeze
----------

The RTL is frozen as of commit 3b15d10. Its synthesized netlist with scan flip-flops has 12,531.3 um2 of standard
cells, which with the macros at the starting utilization of 50% gives the core and the die above. The die area of
36,070 um2 is the outline's goal from here on. A later change to the RTL needs a reason from a report, a review
finding or a failing test, and is listed here with that reason.

The floorplan takes the outline from the frozen figure of 12,531.3 um2, not from the netlist at hand, so that later
changes to synthesis leave the outline as it is. Leaving out AO221 and AO32 (see Floorplan) raised the synthesized
standard-cell area to 12,837.8 um2 (+2.4%) with the RTL unchanged.

The freeze is lifted for the changes below, and for no others. Each answers a figure of the frozen RTL that misses its
goal on the bench (sign-off run 3, and the exits run): ``results_per_cycle`` 1.8855 and ``groups_per_cycle`` 1.9961
against 2.0, ``result_to_issue_max`` 19 cycles and ``exit_cascade_latency`` 14 cycles against 8.

.. list-table::
   :header-rows: 1

   * - change
     - cause in the frozen RTL
     - figure
   * - predicates of a result that follows a write of the same warp formed beside C1's head write, and thread counts
       kept with the split entries
     - the predicates came from the warp's flip-flops a cycle ahead, so a BSYNC, WARPSYNC, BREAK, YIELD or EXIT waited
       one cycle after any write or refill of its warp, and a BRA up to two after its top changed
     - 1.8855, 1.9961
   * - X in the head, and WARPSYNC in one C1 cycle
     - WARPSYNC held C1 for three cycles while the exit row was read, and its group left at t+8
     - 1.8855, 1.9961
   * - W in the head in place of the pending mask, BMOV in applied to R at once without a C1 cycle, and a
       WARPSYNC first subset that leaves out threads waiting elsewhere
     - a BMOV in onto the top's barrier reloaded the masks through the refill sequencer, and the results behind it
       waited for the refill
     - 1.8855, 19
   * - same-thread run and enclosing level kept in the head, the sequencer reading only in the background, and R zero
       for a level that becomes the top with an invalid barrier
     - a reconvergence that emptied a level waited for one refill per level, and refills of several warps queued on
       the half's one sequencer
     - 19, 14
   * - an EXIT that leaves no live thread retires the warp at once
     - such a warp popped its levels one refill at a time, and by the frozen specification it waits for ever at a
       level whose barrier is spilled, since no thread is left to restore it
     - 14
   * - the wait and exit file (two fakeregfile_32x46) no longer used
     - with W and X in the head the file holds nothing that is read
     - none; this departs from the requirement's list of memories (16 macros, wait and exit masks in 2 x 32x46
       two-port) and is listed as such

The outline does not change. The estimate under Sizes and margins gives about 60% utilization after routing at 24
warps, within the 70% limit.

