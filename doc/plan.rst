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
spill port, and each half has eight macros of its own, so the halves never contend.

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
       the head, up to 32 deeper entries in memory. The head also keeps copies of the three levels below the top
       (Level copies).
   * - barrier masks B0 to B7
     - The threads that must meet at a reconvergence point. The masks are in memory, their valid bits in the head.
   * - wait mask W
     - Threads that have arrived at a BSYNC or WARPSYNC and wait there. Stored in the wait and exit file, with a copy
       in the head.
   * - exit mask X
     - Threads that have exited, and threads that were never launched. Stored in the wait and exit file, with a copy
       in the head.
   * - reconvergence mask R
     - In the head. The top entry's barrier mask less X.
   * - pending mask
     - R AND NOT W, the threads that the top point still waits for. It is formed where it is used and not stored.

With R and the copies of W and X in the head, C1 forms every mask it needs from flip-flops. The wait and exit file
stays the store of record of W and X: every change of a copy is written back to the file, and the file's rows are
read whenever a level is loaded from memory (Sequencer). Exited threads are removed from a barrier mask whenever the
mask is used, so the stored barrier words may still hold them.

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
   * - reconvergence top: valid, arriving from memory, PC, barrier, kind
     - 1 + 1 + 28 + 3 + 1
   * - reconvergence mask R
     - 32
   * - reconvergence entries in memory (D)
     - 6
   * - level copies 0 to 2: known, PC, barrier, kind, mask
     - 3 x (1 + 28 + 3 + 1 + 32)
   * - barrier valid bits
     - 8
   * - run past the copies: length, barriers, union, departed bits, anchor bit, anchor set and anchor barrier, broken
       barriers, side mask, newest level's side mask
     - 4 + 8 + 32 + 4 + 1 + 8 + 3 + 8 + 32 + 32
   * - copies of W and X
     - 32 + 32
   * - state (idle, active, retiring)
     - 2

That is 602 flip-flops a warp. Beside the head, each warp has the half thread count of its top (five bits, for the
majority choice), two write-back bits for its rows of the wait and exit file and an internal-test request bit. The
frozen RTL has 244 flip-flops in the head, so a warp gains 358. Every head sits behind two clock gates per warp, and
both gates' enables come from flip-flops. The fields that only C1 writes (the top's PC and mask, W, X, both depths,
the state bits and the run past the copies, 272 bits) have a gate that opens for the warp of every valid operation in C1, and they take C1's bus
with no choice. When C1 does not write, because the operation stalls or is illegal, the bus carries the held copy's
value of these fields instead of C1's result, through one multiplexer per bus bit in each half, so the warp keeps its
value. This is exact because only C1 writes these fields, in the head and in the held copy at the same edge, and C0
loads the copy from the head of the warp that it takes, so the held copy equals the held warp's head in them. The
other fields have a gate that opens for every warp that C1 holds or that the side port or the split refill may
write, and each field chooses between C1's bus, the side port, the refill and its own value. The synchronized core reset is ORed into every gate's enable and into the bus's
choice, so a reset reaches warps that see no traffic.

Operations
----------

A control result names a warp, an operation (``crh_op``), a barrier index, a thread mask and two PCs. Its fields are
used as follows. T is the mask of the split top (the running path) when the result is applied. A result applied to
an active warp that has no running path is a fault of the sender, and its outcome is free.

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
  head where it has them (Level copies). An operation writes at most one split entry and one
  reconvergence entry to memory, and C1 reads none.

Retirement
  When an operation leaves the warp active with no split entry and no reconvergence entry, or an EXIT leaves no live
  thread, the warp becomes retiring and sends exactly one group with ``igh_retire`` set. An EXIT that leaves no live
  thread clears both stacks. No split entry can remain then, since every path holds live threads, and the
  reconvergence levels it clears could only have reconverged empty paths (or waited for a BMOV in that no thread is
  left to issue). A new LAUNCH is accepted once the retire group has been picked for issue. The new groups still leave
  after the retire group, since the output stage keeps their order. A LAUNCH accepted at or after the edge at which
  the retire group is transferred on ``igh_`` is taken; one accepted earlier may be taken or dropped as malformed.

Errors and malformed input
--------------------------

An error never stops the unit. Each is recorded in the ring's status register (sticky bits, and the number of the
first warp that erred) and the result is handled as below.

.. list-table::
   :header-rows: 1

   * - case
     - handling
   * - split or reconvergence push beyond 32 entries in memory (stack overflow)
     - the entry that would go to memory is dropped, overflow bit, and until the warp's next LAUNCH the masks with
       which its levels reconverge are free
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

Each half has eight macros, 16 in all. Every macro input is driven from a flip-flop placed beside it.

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
     - address {v[3:0], row}, row 0 for W and 1 for X
     - {14'b0, mask[31:0]}

v is the local warp number and depth the entry's position in memory (0 is the oldest). Kind is 0 for BSYNC and 1 for
WARPSYNC.

Each warp has 34 split entries (two in the head) and 33 reconvergence entries. At most 32 disjoint paths exist, so the
split stack cannot overflow without a fault of the program. A control result makes at most one access to each
single-port macro: the write of a push, or the read that refills the split second entry. A pop of the reconvergence
stack only lowers the count of entries in memory, and the levels that it uncovers are read by the sequencer.

A barrier word that has not been written since the warp's LAUNCH is undefined, and a BREAK or BMOV_OUT on it leaves or
sends an undefined word. The barrier file is written with its bit mask, so no write needs a read: cleared bits on
BREAK, full words on BSSY, WARPSYNC's first subset and BMOV in. A barrier write of an operation reaches the file two
cycles after its C1 cycle. The file's write port takes C2's write first and then the word of a transfer (BMOV in), and
its read port takes C2's read (BMOV_OUT) first and then the sequencer.

The wait and exit file holds the W and X of every warp of the half, one row each. When C1 changes a warp's W or X, it
marks that row for write-back, and a writer in each half writes one marked row a cycle from the head's copy, as a
full word. Rows of a warp whose reconvergence top is arriving go first, then the lowest row. LAUNCH marks both rows.
The sequencer reads a row only while it is not marked, so each read sees every change made before it. One operation
marks at most two rows. A top fill therefore waits for the write-back only behind the rows of other warps whose tops
are arriving.

Level copies
------------

C1 reconverges levels without reading memory. Besides the top, the head keeps copies of the three levels directly
below it. With D entries in memory, copy k is entry D-1-k, and a copy with k at or beyond D is not used. A copy holds
the level's header (PC, barrier, kind), its mask (the barrier word less the threads that had exited when the copy was
made) and a known bit, which is clear while the sequencer has still to fill it.

The copies change with the operations as follows. M is the operation's mask AND T.

.. list-table::
   :header-rows: 1

   * - event
     - copies
   * - push (BSSY, WARPSYNC first subset) onto a reconvergence entry
     - The old top becomes copy 0, known, with R as its mask. Copies 0 and 1 become copies 1 and 2, and copy 2 is
       dropped, since its entry stays in memory. A push that overflows changes no copy.
   * - pop of k levels
     - Copy k-1 becomes the top (k from 1 to 3), and copies k to 2 become copies 0 to 2-k. The places behind them are
       not known.
   * - BREAK b
     - M is cleared in every copy of barrier b.
   * - BMOV in onto b
     - Every copy of barrier b takes the transferred word less X.
   * - LAUNCH, retirement
     - No copy is known, and D is zero.
   * - any other operation
     - No change.

A level that becomes the top takes R = its mask less X when its barrier is valid, and zero otherwise. A BSSY or
WARPSYNC on a barrier index that a copy also holds leaves the copy as it is. The new level above must pop before the
copy becomes the top, and that pop makes the barrier invalid, so the copy's mask is used again only after a BMOV in has
rewritten it. The mask of a copy therefore equals the stored word less X whenever C1 uses it, unless a reconvergence push has
overflowed.

Run past the copies
~~~~~~~~~~~~~~~~~~~

Levels that are only in memory pop in the same C1 cycle as the top and the three copies, when those four pop with no
threads and no thread of the levels in memory is live. Each head keeps a run length n (0 to 8), a set S of barrier
indices, a union mask U, a departed bit for the top and for each copy, an anchor bit, a set A of anchor barriers with
the anchor barrier a, a set B of broken barriers, a side mask M and a side mask N of the group's newest level. The run
is entries D-4 down to D-3-n. The g levels below it, entries D-4-n down to D-3-n-g, where g is the number of barriers
in A, are its anchor group, and a is the barrier of the group's newest level, entry D-4-n. A departed level is one
that a pop has taken from the run into the top or a copy. S holds the barriers of the run's levels and of the departed
levels, each index once, and U holds every thread that the barrier word of one of those levels holds. A holds the
barriers of the group's levels, each index once. The anchor bit says that the group's newest level holds no live
thread outside the level directly above the group (the run's deepest level, or copy 2 while n is 0 and copy 2 is not
departed) and M, nor any outside that level and N while a is in A, and that every other level of the group holds none
outside the level directly above it and M; B is then empty. While B is not empty, M holds the threads that the BREAKs
on the barriers of B took out of every one of those levels, and the anchor bit is clear.

.. list-table::
   :header-rows: 1

   * - event
     - run
   * - push that moves a departed copy 2 into memory (D at least 3, no overflow)
     - copy 2 rejoins: n + 1
   * - push that moves copy 2 into memory, with copies 1 and 2 known, copy 2's mask within copy 1's mask or X and
       copy 2's barrier not in S
     - copy 2 joins: n + 1, its barrier is added to S and its mask to U
   * - the same push with copy 2's barrier in S
     - the run restarts at the joining level: n = 1, S its barrier, U its mask, no level departed, B empty, no anchor
   * - any other push that moves copy 2 into memory, with the anchor bit set, S empty, copies 1 and 2 known, copy 2's
       barrier not in A and M AND W zero, with W as the push finds it
     - copy 2 joins the anchor group: its barrier is added to A and becomes a, and copy 2's mask AND NOT copy 1's mask
       AND NOT X is added to M and becomes N
   * - any other push that moves copy 2 into memory
     - n = 0, S, U and B empty, no level departed. The joining level alone becomes the anchor group, with A and a its
       barrier, and when copies 1 and 2 are known the anchor bit is set, with M and N = copy 2's mask AND NOT copy 1's
       mask AND NOT X
   * - BREAK on a barrier b of S that is not in B
     - b joins B, and M becomes the BREAK's threads when B was empty, or M AND the BREAK's threads. The anchor bit is
       cleared
   * - BMOV in onto a barrier b of S, which takes a C1 cycle (BMOV in)
     - the word is added to U. When B is not empty, b joins B and the word's threads leave M. The anchor bit is
       cleared
   * - BREAK on a barrier of A, while the anchor bit is set
     - with one level in the group, its threads leave M. With more, they are added to M. When the barrier is a, they
       leave N
   * - BMOV in onto a barrier of A, while the anchor bit is set, which takes a C1 cycle
     - with one level in the group, the word is added to M. With more, the newest level alone stays in the group (A
       becomes a), and the word is added to M when it is the newest's. When a is not in A the anchor bit is cleared.
       A word moved onto a is added to N
   * - BREAK on copy 2's barrier, or BMOV in onto it, while the anchor bit is set and copy 2 is the level above the
       group; while the sequencer has not filled copy 2 its barrier is a, and the BMOV in takes a C1 cycle
     - the BREAK's threads, or copy 2's mask before the word, are added to M and N. A BMOV in onto a copy 2 that is
       not filled clears the anchor bit
   * - collapse that reaches a departed level below the top while the run is ready (n > 0 or a level departed, every
       barrier of S valid, none of S the barrier of the top or a copy, counting only those not departed, and U AND
       NOT X zero, X as the operation leaves it), with the departed levels running without a gap from the first of
       them to copy 2
     - the departed levels pass with no threads, whether the sequencer has filled them or not
   * - collapse in which the top and the three copies pop with no threads
     - with the run ready and n > 0, the run pops with them: D becomes D-4-n. With the anchor bit set, M AND NOT X
       zero, every barrier of A valid and none in S or the barrier of the top or a known copy, and the run ready or S
       empty, the anchor group pops too: D becomes D-4-n-g and the barriers of A become invalid. Where the group
       does not pop, its newest level pops alone with the anchor bit set, a in A, N AND NOT X zero, a valid and
       neither in S nor the barrier of the top or a known copy, and the run ready or S empty: D becomes D-5-n and a
       becomes invalid. Entry D is read as the top
   * - any collapse in which the run pops, or a departed level pops by the row above
     - the barriers of S become invalid, n = 0, S, U and B are empty and no level is departed. The anchor bit is
       cleared when the run, the anchor group or its newest level pops
   * - pop of k levels otherwise
     - n = max(0, n-k). The k newest levels of the run become the new top and copies, departed. The barriers of the
       departed levels that pop leave S and B. U is emptied when n is 0 and no level is departed. The anchor bit stays
       when k is at most n. When k is n+1, a is in A and the group holds more than one level, the pop lends the
       group's newest level to copy 2: a leaves A and names copy 2's barrier, and the bit stays. Otherwise it is
       cleared
   * - B equal to S and not empty after an operation
     - the threads of M leave U, and B is emptied
   * - LAUNCH, EXIT of the last live thread
     - n = 0, S, U and B empty, no level departed, no anchor
   * - a push that overflows, any other operation
     - no change, except that a push moves the departed bits down with the levels

A level's barrier word changes by BREAK, which clears threads, by BMOV in, which adds its word to U, and by a BSSY or
WARPSYNC on its index, which gives a level above it the same index and so stops the run and the anchor group by the
barrier tests below. U therefore covers every level of S for as long as the run can pop, and threads leave U only when
every level of S has lost them by a BREAK or a BMOV in since B was last empty. When U AND NOT X is zero, every level
of S is empty: the run pops with the top and the copies, and a departed copy passes with no threads even before the
sequencer has filled it. A pop moves the departed levels up together, and a push moves them down, so they run from the
first of them to copy 2 with the run right below, and when one of them passes by the run's test they all pop, and with
n > 0 the collapse reaches the run. Only a pop of more levels than the run holds, which brings levels from below the
run into the copies, followed by a push that lets a level join, can leave levels that are not departed between a
departed level and the run. The departed levels then pass only by their own tests, and each takes its barrier out of S
as it pops. A level joins the run while it holds no thread outside the level above it. A level that does hold such
threads, which may stay live when the levels above it empty, goes to the anchor group instead. Copy 2 passing with
threads pops the four levels only, and entry D-4 becomes the top as after any pop of four.

Levels that move past copy 2 one after another, each with threads outside the level above it, form one anchor group.
A level joins the group right below it only while M holds no waiting thread. A waiting thread stays live until the
level at which it waits reconverges, a level of the group or one below it, so a group whose M holds one cannot pop,
and the new level then starts a group of its own, which can. The outer level whose threads wait at its BSYNC
therefore stays out of the group above it and is read as the top once that group pops.

Each level of the group holds no live thread outside the level above it and M, and the newest holds none outside the
level above the group, the levels of S and M. That level is the run's deepest level or a departed level, both covered
by U, or copy 2, whose BREAKs and BMOV in add to M the threads that may have left it. When the levels above pop with
no threads and M AND NOT X is zero, every level of the group is therefore empty and pops with them, provided that
their barriers are valid and that no level above the group has one of their indices: otherwise the newest becomes the
top with no threads and waits for a word moved in, as any level that the collapse tests does. The levels of a group
have distinct barriers, since a level whose barrier A already holds starts a group of its own. A BREAK or a BMOV in
onto a barrier of S clears the anchor bit, since U then no longer covers the level above for certain and M takes the
BREAKs' threads. A BREAK onto a level of a group of more than one level adds its threads to M instead of taking them
out, because the level below it may keep them. The threads that a level held before a BMOV in are not in the head, so
a BMOV in onto such a level leaves only the newest level in the group, since M still holds that level's threads
outside the level above the group. A pop that lends the newest level to copy 2 leaves that level directly above the
rest of the group, which keeps the rule. Since the barrier of the next newest level is not in the head, a second such
pop clears the anchor bit. Until the sequencer fills the lent copy, a names its barrier, so that a BREAK on it adds to
M and a BMOV in onto it clears the anchor bit.

The newest level also keeps N, by the rules that a group of one keeps for M. A BREAK on a takes its threads out of N,
since they leave the newest level whatever the older levels hold, and a word moved onto a, or a BREAK or a word moved
onto copy 2 while copy 2 is the level above the group, adds to N what it adds to M. While a is in A, the newest level
therefore holds no live thread outside the level above the group and N. When an older level keeps a live thread, so
that M AND NOT X is not zero, or fails a barrier test, the group cannot pop, but once N AND NOT X is zero the newest
level is empty and pops alone with the levels above it, under the barrier tests of a group of one. The anchor bit is
then cleared and the older levels are read back, each popped by its own test. A newest level that a pop has lent to
copy 2 has left A, and the rest of the group then pops only as a whole.

The barrier tests need S to be exact. The departed bits keep the barriers that the run has lent to the top and the
copies in S until those levels pop, and a departed copy 2 that a push moves back into memory rejoins the run even when
the sequencer has not filled it yet. A departed copy that the sequencer has not filled has no barrier in the head, so
the collapse does not compare it with the levels below it, and S gives the barriers that its pop makes invalid. A
BSSY or WARPSYNC on an index of S gives a level above the run the same index, which keeps the run from popping: while
that level stands, by the test against the top and the copies, and once it has popped, by the invalid barrier, until
a BMOV in restores the word. The same tests stop the anchor group. A push that overflows moves no level and changes
no copy. Only C1 writes these fields, since a transfer onto a barrier of S or A, onto a or onto copy 2's barrier while
copy 2 is the level above the group takes a C1 cycle.

Ending a run or clearing the anchor bit is always safe, and four kinds of program still read empty levels back one
at a time, 11 cycles a level (Every thread of a region exiting):

* a live thread stays in U when BREAKs or BMOV in took it out of some levels of S but not all of them, when it left a
  level by a second BREAK on a barrier already in B, or when a BMOV in dropped it while B was empty;
* the levels of an anchor group pop together, and its newest level alone where the others cannot, so the group's
  older empty levels are read back while another of its levels keeps a live thread outside the level above it or
  fails a barrier test, and all its empty levels once a pop has lent the newest level to copy 2; the levels below a
  group are read back when that group has replaced an older one or lost them by a BMOV in;
* an anchor group is read back when its bit was cleared, or never set because copy 1 or copy 2 was not known as its
  level moved past copy 2, or when M, or N for the newest level, still holds threads that a BREAK took out of that
  level before a BREAK on copy 2 added them;
* a departed level that levels not departed separate from the run, and that the sequencer has not filled, stops the
  collapse and is read as the top.

Collapse
~~~~~~~~

C1 tests up to four levels in one cycle: the top after the operation and the three copies, all with X and W as the
operation leaves them. The tests are formed for the chain as it stands and for the chain below a WARPSYNC's new
level, each for the top in place and moved down, and WARPSYNC's zero test and the depth test choose among them after
the 32-bit tests, so that no test waits on them. A level below the top counts only when every level above it passes its test with no threads,
and its barrier counts as invalid when a level above it has the same index, because that level's pop makes the index
invalid. C1 pops every level that passes with no threads. The first level that passes with threads pops as well and
gives the reconverged path, and a level that fails stays the top. The level after the last pop becomes the top. When
that level is a known copy it comes from flip-flops. When it is a copy that is not known yet, or the level beyond copy
2, the top is marked arriving and the sequencer reads it (top fill). When all four levels pop with no threads and the run
pops with them, the level read is the newest level of the run's anchor group, the next older level of the group when
the newest pops alone, or the level below the group when the group pops too, and with no level left the reconvergence
stack becomes empty.

The reconverged path of the top's own test after an operation that ended the path goes on top. A path reached through
a collapse, or after BREAK, a BMOV in or an internal test, goes below the current top when there is one, because that
path is running, and becomes the top otherwise. At most one path is pushed, so an operation still writes at most one
split entry to memory. When the level that becomes the top after a reconverged path already has an empty pending mask,
C1 asks for an internal test of the warp, which runs before any later result or transfer of the warp.

Sequencer
~~~~~~~~~

Each half has one sequencer, which reads levels from memory into the head in the background. It keeps no queue of
jobs. In each cycle it derives a job from the heads, in this order: a top that is arriving, then copy 0 of any warp,
then copy 1, then copy 2, and the lowest warp among equals. A warp has one job at most that has not been dropped. A
job does not start while its warp's exit row (and, for a top, its wait row) is marked for write-back, or while its
warp's transfer word waits for the barrier file. No job starts in a cycle in which a push in C2 takes the stack's
command flip-flops, which both banks share, or in the cycle after a top job started, whose wait row read takes the
file's read port.

.. list-table::
   :header-rows: 1

   * - edge after the start
     - command
   * - 1
     - read of the reconvergence stack (entry D for a top, D-1-k for copy k) and of the exit row. After a collapse
       that took the run, entry D is the newest level of its anchor group, the next older level when the newest
       popped alone, or the level below the group when the group popped too
   * - 2
     - read of the wait row (top only)
   * - 3
     - read of the barrier word that the header names
   * - 5
     - the fill is registered, and written into the head at the next edge at which it is free to

A copy fill writes the header, the mask (word AND NOT exit row) and the known bit. A top fill writes the header, clears
the arriving bit and sets R to word AND NOT exit row AND NOT X, or to zero when the barrier is invalid. The head's X is
applied as well, but it cannot change while the top arrives, since every operation of the warp waits then. When the
barrier is valid and R AND NOT wait row is zero, the top fill asks for an internal test. The rows that the job reads
were written back before it started, so the masks that it forms are those of the file, the store of record.

A job is dropped when, after it started, its warp pushes or pops a level, writes a barrier word, is launched, retires
or takes a transfer, or when a BMOV_OUT takes the barrier read port at the job's third edge. The head still shows the
need, so the job is derived again, in the cycle after the drop: the dropped job goes on through the stages without
writing, and does not hold its warp. Fills and transfers share one side port of the head file, transfers first. A copy
fill waits while C1 holds an operation of its warp. A top fill does not, since C1 holds back every operation of a warp
whose top is arriving, and C1 therefore never writes a warp at the edge at which the side port does.

Refilling the split second entry is a single read of the split stack, made by C2 and written through a port of its own
three cycles after C1 (t+5).

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - work
   * - C0
     - t (accepted)
     - input register at the north edge, skid buffer, predecode, the thread counts of the result's mask, and the
       choice between a transfer, an internal test and the result for C1
   * - C1
     - t+2
     - reads and rewrites the warp's head in one cycle: every decision on the head, divergence, pops, yield test,
       the collapse of up to four levels and the copies
   * - C2
     - t+3
     - C1's outcome, registered in compact form at t+2, becomes the macro commands beside the macros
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
is in the head. A reconverged path is formed in C1 from flip-flops, whether its level was the top or a copy reached by
a collapse, so it meets the same six cycles.

Every thread of a region exiting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last EXIT of a region pops the emptied levels in its C1 cycle. In the cases below the regions are opened in the
order given, and the last EXIT is accepted at edge t.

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
   * - two to four levels: b0 over every thread (threads 0 to 15 wait at its BSYNC), one to three levels over threads
       16 to 31
     - the inner levels pop, and b0 (copy 0, 1 or 2) reconverges
     - t+6
   * - three levels: b0 over every thread, b1 over threads 8 to 31, b2 over threads 16 to 31; threads 0 to 7 wait at
       b0's BSYNC and 8 to 15 at b1's
     - b2 pops, b1 (copy 0) reconverges with threads 8 to 15, and b0 (copy 1) becomes the top
     - t+6
   * - five or more levels, of which any number beyond three empty at once (the top, the three copies, the run and
       its anchor group), or a collapse onto a copy that the sequencer has not filled yet
     - the levels pop, the next level is read as the top and tested by an internal test in the cycle after it is
       written into the head
     - t+15 without contention, t+36 at 24 warps and t+44 at 32 under contention

The last case misses the required eight cycles. Its level is only in memory, because the head holds the top and three
copies: its reconverged path needs a stack read and a barrier read, six cycles from C1, the cycle in which the EXIT's
exit row is written back, and then a C1 cycle. The empty levels past the copies pop in the EXIT's C1 cycle with the
run and its anchor group (Run past the copies), so the figure is the same for any number of them, also after inner
regions have opened and closed, after threads have broken out of every level of the run, after BMOV in, after the
threads that outer levels held outside the levels above them have exited, one level or several in a row, and in the
cycles right after a pop: a departed copy that the sequencer has not filled yet passes with the run, and a copy that
is not departed and not filled yet is read as the top, since a job that its warp's own pop or push dropped no longer
holds the warp (Sequencer). Four kinds of program are slower, and each of their empty levels past the run is read as
the top and popped by an internal test in turn, 11 cycles a level (Run past the copies):

* a live thread that the run's union still holds after BREAKs or BMOV in took it out of the run's levels,
* the older empty levels of an anchor group while another of its levels keeps a live thread outside the level above
  it or fails a barrier test, all its empty levels once a pop has lent its newest level to copy 2, and the levels
  below a group that replaced an older one or lost them by a BMOV in,
* an anchor group that the head forgot, never kept or whose side masks hold threads that have left it,
* a departed level that levels not departed separate from the run.

Under contention, a top job waits two cycles for each other warp of its half whose top arrives at the same time and
has a lower number, and one cycle for each push of its half in C2, so the group leaves by t+36 at 24 warps and by t+44
at 32, plus one cycle for each such push. The case is listed as a miss of the requirement's eight cycles in the
sign-off's pending list, and the four slower kinds of program with it.

Decisions in C1
~~~~~~~~~~~~~~~

C1 forms every decision from the head that it reads in its own cycle: the warp select picks the warp's fields, and the
operation's masks, the zero tests, the yield test, the four level tests and the choices follow. C0 forms only the
thread counts of the result's mask, from the mask alone, and each warp's half thread count of its top is formed from
its own flip-flops in the two cycles after its top changes. A result in C1 therefore sees every write to its warp up
to the edge at which its C1 cycle begins, whether it came from C1, a fill or a transfer, and a result that waits reads
the head again in each cycle. A result that follows another result of its warp at once needs no wait.

C1 reads the head of its warp from a held copy of 602 flip-flops in each half, not from the file through a select.
The copy is loaded at every edge with the next state of the warp that C1 takes at that edge: for a new warp, the
file's fields selected in C0 (a one-hot AND-OR of the half's twelve warps at 24 warps) with the side port's and the
split refill's writes of that edge applied, and for a warp that stays in C1, the head write of C1 itself, or the side
port's and the refill's writes when C1 does not write. The copy therefore equals the file's fields of the warp in C1 in
every cycle, and a result right behind another of its warp still sees that result's write. The select moves into C0,
where it follows the arbitration. It assumes that C1 keeps no result, so that it does not wait on C1's stall: a result
that C1 keeps stays in C1 with its warp, and the copy then takes that warp's own next state instead. C1's path runs from the copy through the operation's masks (one level), a 32-bit
zero test (three levels), the level tests and the collapse, the choice among the popped levels (two levels), the write
bus (three levels of choice) and one level of choice at the head file, where each field takes the bus, the side port or
its own value, and at the copy. The half thread count, the count's ready bit and the issued bit stay beside the file
and are read through two copies of the select flip-flops.

An internal test that C1 asks for is registered before the choice of the next test, and the choice is formed from the
pending and requested bits, both flip-flops. C0 sees the request at the same edge as when the choice was registered,
so the timing of every operation is unchanged.

In the placed design of the first changed RTL (run place-8), C1's path through the select missed setup by 382.8 ps at
SS, with every one of the ten worst paths starting at the select flip-flops. The held copy, the clock gate of C1's own
fields, the level tests formed ahead of WARPSYNC's choice, the per-warp completion test and the stall-free select took
the placed miss to 267.6, 188.3 and 144.0 ps (runs place-9, place-10 and place-11). Once the clock was propagated
through the built tree (run cts-5), the enables of the heads' clock gates failed first, at -267.2 ps, since a gate's
enable is timed against the gate's own clock pin, which the tree reaches ahead of the flip-flops behind it, and the
enable of the side-written fields waited on the transfer's decision. That gate now opens for every warp that C1 holds
or that a transfer, a fill or the split refill may write, all known from flip-flops, and each field's own choice holds
a warp that is not written. The placed miss is then 110.1 ps (run place-12), 215.2 ps once the tree is built (run
cts-8) and 320.4 ps against the parasitics extracted from the routes (run route-5), where C1's write to the twelve
heads of its half carries more wire than the estimate gave. What is left is C1's own path to its
internal test request and the side port's write of a transfer, whose decision fans out to the choice of every
side-written field of the half's heads.

Read on the routed database of signoff-8, the first 600 ps of C1's path went through the barrier compares, which
gated each level's mask ahead of its 32-bit zero test. C1 therefore forms the zero tests of every mask from
flip-flops and lets a level's barrier test enter after them, gives the collapse as one-hot selects (reconverge at a
level, popped, pops exactly k) that enter each choice last, tests the operation's eleven source masks from
flip-flops and lets the barrier compares choose among the results, and forms the split depth with and without a
reconverged path. C1's bus enters every head field's choice and the held copy's next state at the last level, and
each half holds the transfer's barrier and mask in registers of its own. None of this changes the behaviour at a
port or in a register (run logic-1), and the placed miss falls from 110.1 ps to 19.5 ps (run place-13). If C1 is
still short of time once routed, the head write-back stage below is the next change.

BMOV in
~~~~~~~

A transfer from ``spill_in_`` passes C0, where its warp's reconvergence top, the barriers of the copies, W and X are
read from the head. A transfer whose warp is active and whose word does not complete the top's reconvergence is
written through the side port of the head file: the barrier's valid bit, R = word AND NOT X when b is the top's
barrier, and the mask of every copy of barrier b. It takes no C1 cycle. A transfer that completes the top's
reconvergence, that writes a barrier of the run past the copies (S), a barrier of the anchor group or the anchor
barrier while the anchor bit is set, or copy 2's barrier while copy 2 is the level above the group, or whose warp is
not active, takes a C1 cycle ahead of
internal tests and results, in which C1 applies it like an operation.

The completion test is formed for every warp of the half at once and the transfer's warp selects the result, so that
the choice into C1 does not wait on a select of the masks.

The transfer's values are formed from the head in the cycle before the write, and the transfer is written only at an
edge at which C1 does not write its warp. It waits while C1 holds an earlier result, an internal test or a transfer of
its warp, or while results of its warp that were accepted before it are still in C0. A result of its warp accepted
after it waits in C1 until it has been written, and reads the restored head. A transfer also waits while its warp's
top is arriving, while an internal test of its warp is pending, and while the previous transfer's word still waits for
the barrier file. A transfer that takes a C1 cycle can still reach C1 while its top is arriving, or at the edge at
which a top fill of its warp lands and asks for a test, since the choice in C0 sees that test only from the next edge.
C1 then holds it, as it holds a result, until the top has been written and no test of its warp is pending, and gives
the C1 cycles in between to the test.

The barrier word goes to a write register beside the barrier file, which takes the file's write port in a cycle in
which C2 does not write. While it holds a word, an operation of the same warp that writes or reads a barrier word
(BSSY, WARPSYNC, BREAK, BMOV_OUT) waits in C1, and the sequencer reads no level of that warp. Once the word has waited
three cycles, C1 holds back every operation that writes a barrier word for one cycle, so the word waits at most four
cycles.

Proposed: head write-back stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This change is proposed and not built. Its review from the requirements and this specification alone (Design review,
the head write-back stage) found five serious faults in the text below (WB1 to WB5): the gate of the side-written
fields still opens for the warp in C1 instead of the warp in the register, the half thread count and the match matrix
are formed one cycle early from the old top, the pick needs the issued bit, eligibility, age and state forwarded to
keep six cycles, the sequencer can start a job from the old head, and a transfer between two results of its warp
would make the second wait, so that ``crh_ready`` could fall. Their fixes add a completion test and field choices on
the side port's path, which is itself one of the remaining long paths, and move the collapse past the copies and the
BRA wait by a cycle each. The text below is the proposal as reviewed; it is amended with those fixes before any RTL.

With the restructured C1 logic (one-hot collapse selects, the mask tests ahead of the barrier tests and the
operation's choices, C1's bus last in every field's choice, and the per-half transfer registers) C1 still ends in a
write bus that fans out to the twelve heads of its half and to the held copy. After placement the fanout of the bus
and of the write selects, and the wire across the head file, take about 400 ps of the period. The proposal
registers the head write: C1 writes a write-back register W (the 470-bit bus, the warp and a valid bit) at t+2, and
W writes the head file at t+3. The held copy still takes C1's own next state at t+2, so a result right behind
another of its warp keeps its zero wait, and C1's path to the head file ends at one register per bus bit instead of
thirteen loads and a choice.

The file then lags the held copy by one cycle for the warp in W. Every reader of the file that can see that warp
takes W's value (forwarding) or waits for one cycle. The table works through each case.

.. list-table::
   :header-rows: 1

   * - case
     - hazard
     - handling
   * - C0 takes a warp that W holds (a result, an internal test or a transfer two cycles behind one of its warp)
     - the file's fields are one cycle old
     - C0's twelve-way select of the file gets a thirteenth input, W, chosen by a compare of W's warp with the
       taken warp, both from flip-flops. The side port's and the refill's writes of that edge are applied to it
       as they are to the file's fields now
   * - split refill racing back-to-back results of its warp
     - the refill writes at t+5 through its own port
     - unchanged: C1 holds every operation of a warp whose second entry is arriving, so W never holds that warp
       when its refill lands. The held copy applies the refill as now
   * - BMOV in (side port write of a transfer)
     - the completion test and the transfer's values read the file, and the side port and W could write one warp
       at one edge
     - the transfer also waits while W holds its warp, one cycle more than now behind a result of its warp, which
       changes the cycle at which ``spill_in_ready`` rises in that case. The completion test then sees the file
       after W's write
   * - BMOV out
     - C2 reads the barrier word at t+3 from C1's registered outcome
     - unchanged, since C2's commands come from C1, not from the file
   * - sequencer jobs and fills
     - a job derived from the heads at t+2 misses C1's write of that edge; a copy fill could land on a warp that
       W writes
     - the job's staleness test also takes W's warp as an event, and a fill waits while W holds its warp as it
       waits for C1 now
   * - internal test asked for by C1
     - the request is registered at t+2 and the test's C0 cycle reads the warp before W has written it
     - covered by the forwarding of the first row
   * - wait and exit rows marked for write-back
     - the writer reads the head's copy of W or X, which is one cycle old for the warp in W
     - the rows are marked from W at t+3 instead of from C1's write at t+2
   * - pick and issue
     - the pick reads the tops from the file, so a new top reaches it one cycle later (group at t+7)
     - the issued flag is cleared from W, and the pick's top of the warp in W is forwarded from W; without the
       forwarding the six-cycle latency of Pipeline and latency becomes seven, still within the requirement's eight
   * - core reset in mid-refill or with W valid
     - a write after the reset would restore state of the old run
     - W's valid bit is reset with the heads, and the refill and fills are dropped by the reset as now
   * - exits at one to three levels of nesting
     - the collapse pops levels from the held copy
     - unchanged: the collapse reads only the held copy, which holds C1's own next state, and the copies written
       by W are read only after W's write or through the forwarding
   * - clock gates of the heads
     - the bus gate opens for the warp in C1, and the bus carries the held copy's value when C1 does not write
     - the gate opens for W's warp while W is valid, and W carries C1's bus or the held copy as C1's bus does now

The cost is one register of 470 bits and a warp number per half, the thirteenth input of C0's select, the W terms
in the waits of transfers and fills, and the forwarding into the pick. The gain is expected to be the bus's fanout
and the field choice, about 100 to 150 ps of C1's path after placement, which has to be confirmed by a placement of
the changed RTL.

Waits
~~~~~

A result waits in the C1 register, with ``crh_ready`` low once the skid buffer behind it is full, only in these cases.

.. list-table::
   :header-rows: 1

   * - wait
     - cause
     - at most
   * - a BRA whose top count is not known
     - its warp's top changed in one of the two cycles before
     - two cycles
   * - any operation of a warp whose split second is arriving
     - a pop of its warp in one of the three cycles before
     - three cycles
   * - any operation of a warp whose top is arriving
     - a collapse onto a level that the copies do not hold
     - until the top fill is written (Sequencer)
   * - a result of a warp with an internal test pending
     - a level that became the top already complete
     - until the test has run, normally one cycle
   * - a result accepted after a transfer of its warp
     - the transfer is not yet written (BMOV in)
     - until it is written
   * - a BSSY, WARPSYNC, BREAK or BMOV_OUT of a warp whose transfer word waits for the barrier file
     - the barrier file's write port
     - four cycles
   * - a BSSY, WARPSYNC or BREAK of any warp while a transfer word has waited three cycles
     - the barrier file's write port
     - one cycle
   * - a BRA, BREAK or EXIT with mask bits outside T
     - clipping, once no other wait above holds the result, since T can change while it waits
     - one cycle
   * - a BMOV_OUT
     - fewer than two spill-out credits (Shared units)
     - the credit loop

The first two need a result that follows a path-ending result of its warp within two or three cycles, that is a result
of a path that has not yet been issued. The third needs a collapse past the copies (Every thread of a region exiting).
The fourth follows only a program whose reconverged path lies outside its enclosing region. So none of them is
expected in the workload, and each is bounded as given. A transfer through the side port and a back-to-back result of
the same warp take no wait.

Throughput
~~~~~~~~~~

Each port can carry one transfer every cycle, sustained, for any NUM_WARPS from 24 to 32. ``crh_ready`` is low only in
reset, for the waits above, and while an internal test, or a transfer that completes a reconvergence, is dropped or
writes the barrier of a level below the top and its three copies that the head follows (a level of the run past the
copies or its anchor group, such a level that a pop has since brought back into the copies, or copy 2 while the group
lies just below it; Run past the copies), takes C1. Back-to-back results of one warp do not lower it. Note that a
stream of BMOV_OUT is bounded by the spill-out credits, not by the port. Each half issues a group in every cycle in
which it has an eligible warp and ``igh_ready`` is high. Behind a low ``igh_ready`` the output stage holds up to five
picked groups (the output register and four queue entries), and the pick stops only when all five are taken.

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
     - Every warp becomes idle (the head's valid and state bits clear, and the data behind them is written before it
       is used), queues and sequencers empty, status errors clear. ``crh_ready``, ``spill_in_ready``, ``igh_valid``
       and ``spill_out_valid`` are low until three ``clk`` edges after ``rst_n`` rises. The ring registers keep
       their values, and the status handshake restarts once the request is acknowledged. Memory contents are not
       cleared; LAUNCH writes what a warp needs.
   * - ``ring_rst_n`` (ring)
     - The ring registers return to their reset values (pairing enabled) and ``ring_out_valid`` is low. The core keeps
       running, and the synchronized configuration follows the reset values.

No port accepts a transfer, and no port drives valid, while the logic behind it is in reset.

Scan is full: every flip-flop is on a chain. Eight balanced core chains run on ``clk`` and one chain in the ``ring_clk``
domain, with ports ``scan_in[8:0]`` and ``scan_out[8:0]`` (chain 8 is the ring chain). No chain ends on a
synchronizer's first stage. The core chains are ordered once the clock tree is built: a walk through the tree takes
the flip-flops of one leaf after another, so that a shift hop crosses between leaves only where a leaf ends. The head
clock gates are integrated clock gates whose test enable is ``scan_en``. Mode ``shift`` runs both clocks at 10 ns and
times ``scan_en`` as an input with 40% of the tester's 10 ns cycle outside the block, so that its path through the
buffer tree to the scan enables and the clock gates' test enables is checked for setup and hold. Mode ``func`` holds ``scan_en`` low. The flow
times at the functional clock with ``scan_en`` free, so that hold repair covers the shift paths, and checks its setup
over six functional periods less its functional budget (5973 ps), which is less than the 6000 ps that mode ``shift``
allows.

``scan_en`` reaches every enable pin through four buffers in series: a root at the centre of the core, one buffer
for each of four columns, one for each group of at most 32 tiles in each of four regions of a column, and one for
each tile of at most 48 enable pins. The tree is built after global placement and kept out of repair.

Each SRAM clock pin has a clock buffer of its own on the register tree, fed where it arrives near the mean arrival of
the flip-flops that feed the SRAM and take its outputs.

Floorplan
---------

The outline is 1.5:1, long east-west. The halves are mirror images about the vertical centre line. The macros form a
spine down the middle: per half, an outer column of the four split-stack macros, with pins facing that half's logic,
and an inner column of the two reconvergence macros and the barrier file, with pins facing a centre channel that holds
their command flip-flops. Each half's logic runs from its ``cr`` pins on the north edge through the head file beside
the spine to pick, compaction and the ``ig`` output flip-flops on the south edge, so the compaction outputs cross no
macro. The ``cr`` pins of each half stand in the 24 um of the north edge just outside its outer macro column, over
the head file: over the macro columns their nets had to run along the 8 um between the macros' tops and the core's
edge, where the routes of the restructured C1 overflowed (run signoff-9). The wait and exit file sits at the foot of the outer column, below the split-stack macros.

The keep-out is 12 x 12 um, centred 40 um from the west die edge on the horizontal midline, in half 0's logic. It has a
hard placement blockage and routing blockages on M1 to M4, power rails included. The spill and ring logic sits at the
west edge. The east edge carries no macro and no pin, and a 10 um strip along it is held at 40% placement density.
The core's south-west corner (22 x 42 um), between half 0's issue-group logic and the die's corner, is held at 60%:
global routing overflowed there when the logic around it filled 87% of the area (runs signoff-14 and signoff-15).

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
     - 602 per warp, 14,448 at 24 warps, 19,264 at 32
     - field table above
   * - flip-flops in all
     - 20,179 at 24 warps
     - flat synthesis of the RTL of cb5a2b3 by the flow (14,629 for the frozen RTL in the same flow)
   * - macro area
     - 5,062 um2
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
   * - standard cells at synthesis
     - 15,731 um2 at 24 warps
     - flat synthesis of the RTL of cb5a2b3 by the flow, without scan (15,669 um2 for the first changed RTL, 11,773 um2
       for the frozen RTL in the same flow)
   * - standard cells after routing, estimate
     - about 19,700 um2 at 24 warps
     - the first changed RTL's 15,669 um2, plus 0.068 um2 a flip-flop for the scan flip-flop (1,318 um2), plus the frozen design's 2,033 um2
       of taps, buffers, hold buffers and repair (14,801 um2 routed in run signoff-2 less 11,773 um2 and its 995 um2 of
       scan) scaled by the cell ratio of 1.33
   * - logic cells after routing, estimate
     - about 123,000 at 24 warps
     - 122,970 standard cells at flat synthesis, and the frozen design lost 15 cells from synthesis to routing
   * - utilization after routing, estimate
     - about 65% at 24 warps
     - the cell estimate and taps over 30,176 um2 (core less macros); a 32-warp build scales the heads and the pick by
       a third or more and would exceed 70% in this outline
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
     - 142,290 logic cells, routed logic cells within 10% of that
     - the flow's flat synthesis (Planned size)

Planned size
~~~~~~~~~~~~

The planned size is the cell count of the RTL at 24 warps with every unit and macro at the size that this
specification requires, as the flow's flat synthesis builds it: 142,290 logic cells and 16 macros for the RTL of
8850196 (run size-8), 136,283 for the RTL of 6b8b970, which signoff-16 lays out (run size-7). ``make size`` gives its breakdown by unit: it synthesizes the RTL with the flow's cells, mapping and period
but keeps every module apart. Nothing is padded and no function is left out.

.. list-table::
   :header-rows: 1

   * - unit (both halves where per half)
     - cells
     - flip-flops
     - inverters
   * - ``rcu_result_stage``
     - 6,806
     - 868
     - 792
   * - ``rcu_head_file``
     - 73,596
     - 15,652
     - 13,632
   * - ``rcu_head_update``
     - 21,878
     - 590
     - 3,275
   * - ``rcu_stack_memory``
     - 11,455
     - 1,304
     - 1,872
   * - ``rcu_pick``
     - 11,429
     - 724
     - 1,531
   * - ``rcu_compact``
     - 13,574
     - 1,464
     - 2,129
   * - ``rcu_issue_stage``
     - 12,722
     - 2,645
     - 2,123
   * - ``rcu_half``, its own logic
     - 54
     - 0
     - 6
   * - ``rcu_spill``
     - 1,764
     - 304
     - 340
   * - ``rcu_ring_node``
     - 319
     - 93
     - 74
   * - ``rcu`` (reset synchronizers and feed-through buffers)
     - 16
     - 4
     - 2
   * - total
     - 153,613
     - 23,648
     - 25,776

``rcu_half`` connects its units, and its 54 cells of its own come from C1's restructuring. The total holds 48 clock
gates, 858 buffers and ties, and 152,707 logic cells. The 16 macros are not counted. The head file's count includes
C1's held copy of 602 flip-flops a half and the twelve-way select that loads it, which the head update held before.

The requirement's estimate of about 50,000 cells is exceeded for these reasons:

* Every flip-flop brings an inverter. The kit's only scan flip-flop (SDFHx1) has an inverted output alone, so
  synthesis maps to DFFHQNx1 and inverts its output, and scan insertion keeps that inverter. The 23,648 flip-flops
  and their inverters make up 32% of the cells.
* The head file holds 602 flip-flops a warp, 14,448 at 24 warps, and C1's held copy 1,204 more. Each head bit that the
  side port or the split refill also writes chooses between them, C1's write bus and its own value, which adds about
  2.5 cells a bit beside the flip-flop and its inverter.
* The output stage of each half holds five groups of 264 bits (the output register and four queue entries), so that
  a group can leave every cycle behind a registered ``igh_ready``. That is 2,645 flip-flops and the read multiplexer
  in front of the output register.
* Pick and compaction take about 12,420 cells a half. The pick keeps the age order of 12 warps and a registered match
  matrix (PC compare and thread-count fit) over every pair of its warps, and compaction forms the prefix counts of two
  32-bit masks and the compress and spread networks of 32 lanes with 6-bit sources, registered between I1, I2 and I3.
* C0 selects one of 12 heads of 562 bits into C1's held copy, and C1 forms every decision on it, including the tests
  of four levels in two forms, and writes it back, which the head update carries at about 10,090 cells a half.

The synthesis by unit has 7.3% more logic cells than the flat netlist (8.8% for the RTL of 6b8b970), because flat
synthesis merges logic and propagates constants across the units' boundaries, so the planned size is taken from the
flat netlist, which the flow places: 142,290 logic cells, of which 23,646 are flip-flops, two fewer than the
synthesis by unit (run size-8). Placement repair resizes and buffers and clones few gates, so the placed design has
about the same count. The routed logic-cell count must lie within 10% of the planned 142,290.

C1's restructuring (Decisions in C1) added 6,807 logic cells to the flat netlist (5.7%) and 3,503 to the synthesis by
unit. It forms the zero tests of every level's mask and of the operation's eleven source masks from flip-flops ahead
of the barrier compares, instead of once on the gated masks, gives the collapse as one-hot selects beside the binary
count, forms the split depth with and without a reconverged path, and gives each half its own transfer registers (35
flip-flops). Flat synthesis shared less of the new logic across the units than of the old.

The run past the copies and its anchor group (Run past the copies) add 132 flip-flops to each head and 132 to each
half's held copy, all written by C1 alone, 40 more than the single anchor of 6b8b970. For the RTL of 8850196 the
synthesis by unit has 153,613 cells and 23,648 flip-flops against 149,086 and 22,608 for the RTL of 6b8b970,
143,953 and 21,464 for d1a960e, whose run had 48 flip-flops a warp, and 142,604 and 20,528 for 0cda6b3 (12), and the
flat netlist 142,290 logic cells against 136,283, 132,712 and 130,329. The flat netlist's cell area, macros left out,
is 17,958.2 um2 against 17,360.6 um2 for 6b8b970, 3.4% more.

The 70% limit allows 21,123 um2 of cells and taps in this outline, about 1,400 um2 more than the 24-warp estimate. The
outline therefore holds the 24-warp build, and a 32-warp build would need a larger one. The estimate rests on a
synthesis of an earlier state of this RTL and on the routed frozen design. The placement of the RTL of 65ba743
(runs place-13 and size-4) holds 19,308 um2 of standard cells, 64.0% of the core less the macros, before the tree,
the hold repair and the routes' repair. The tree stage of the RTL of 0cda6b3 (signoff-12) holds 20,679 um2 of cells
and taps, 68.5%, that of d1a960e (place-17) 20,977 um2, 69.5%, and that of 453c8cb (signoff-14) 22,092 um2, 73.2%,
before the routes' repair and hold repair. With 453c8cb the global placement has no free area left (80.8% of the core
less the macros, taps and pin allowance), and global routing leaves 4,262 edges over, 3,995 of them in the core's
south-west corner (signoff-14). With that corner held at 60% and fewer gates padded (run place-18), the tree stage of
6b8b970 holds 21,917 um2 of cells (77.0% of the core less the macros by the flow's count) and global routing leaves
no edge over and detailed routing 41 markers (signoff-16), so the 24-warp build routes in this outline but for
those markers, and misses the 70% limit. The RTL of 8850196
adds 3.4% of cell area (size-8) and has not been placed.

RTL freeze
----------

The RTL is frozen as of commit 3b15d10. Its synthesized netlist with scan flip-flops has 12,531.3 um2 of standard
cells, which with the macros at the starting utilization of 50% gives the core and the die above. The die area of
36,070 um2 is the outline's goal from here on. A later change to the RTL needs a reason from a report, a review
finding or a failing test, and is listed here with that reason.

The floorplan takes the outline from the frozen figure of 12,531.3 um2, not from the netlist at hand, so that later
changes to synthesis leave the outline as it is. Leaving out AO221 and AO32 (see Floorplan) raised the synthesized
standard-cell area to 12,837.8 um2 (+2.4%) with the RTL unchanged.

The freeze is lifted for the changes below, and for no others. Each answers a figure that misses its goal, on the
current bench for the frozen RTL (run bench-1) or after placement for the changed RTL (run place-8): ``results_per_cycle`` 1.5138 and
``groups_per_cycle`` 1.3934 against 2.0, ``result_to_issue_max`` 22 cycles against 8, run same_warp failing with
``crh_ready`` low in 262 cycles with a result offered, and run worst_latency failing with a mass reconvergence at 8
cycles, BMOV in then BSYNC at 12 and exit cascades at 15, 23 and 31 cycles. A change made after the block was laid
out answers a directed test that failed on the RTL before it, and its figure names that test and that RTL.

.. list-table::
   :header-rows: 1

   * - change
     - cause in the frozen RTL
     - figure
   * - every decision formed in C1 from the head that it reads, so a result right behind one of its warp needs no
       wait
     - the decisions came from the warp's flip-flops a cycle ahead, so a BSYNC, WARPSYNC, BREAK, YIELD or EXIT waited
       one cycle after any write or refill of its warp
     - 1.5138, 1.3934, same_warp
   * - copies of X and W in the head, WARPSYNC in one C1 cycle
     - WARPSYNC held C1 for three cycles while the exit row was read, and its group left at t+8
     - 1.5138, 1.3934, same_warp
   * - BMOV in forms R from the transferred word and the head's X and W, and is written through a side port of the
       head file without a C1 cycle
     - a BMOV in onto the top's barrier reloaded the masks through the refill sequencer, and the results behind it
       waited for the refill
     - same_warp, 12
   * - three level copies below the top, a collapse of up to four levels in one C1 cycle, the sequencer filling the
       copies in the background, and R zero for a level that becomes the top with an invalid barrier
     - a reconvergence that emptied a level waited for one refill per level, and refills of several warps queued on
       the half's one sequencer
     - 22, 8, 15, 23, 31
   * - the wait and exit file written back from the head's copies, one row a cycle, in place of the write queue
     - the queue of bit-masked writes dropped ``crh_ready`` while it could not take two more
     - 1.5138
   * - an EXIT that leaves no live thread retires the warp at once
     - such a warp popped its levels one refill at a time, and by the frozen specification it waits for ever at a
       level whose barrier is spilled, since no thread is left to restore it
     - 23, 31
   * - C1 reads its head from a held copy loaded in C0, and its test requests are registered ahead of the choice of
       the next internal test
     - C1's path began at the select flip-flops and ran through the twelve-way read multiplexer (run place-8)
     - -382.8 ps at SS after placement
   * - the fields that only C1 writes behind a clock gate of their own, the level tests formed for each chain ahead of
       WARPSYNC's choice, the transfer's completion test formed for every warp, and the copy's select formed without
       C1's stall
     - C1's tests began after WARPSYNC's zero test and the depth test, and the transfer's choice into C1 and C1's stall
       chose the copy's select (runs place-9 and place-10)
     - -267.6 and -188.3 ps at SS after placement
   * - the gate of the side-written head fields opens for every warp that C1 holds or that the side port or the split
       refill may write
     - the gate's enable waited on C1's stall and the transfer's decision, and a gate's enable is timed against its own
       clock, ahead of its flip-flops (run cts-5)
     - -267.2 ps at SS once the clock tree was built
   * - a WARPSYNC first subset leaves out threads that already wait at another point
     - with W in the head the pending mask is R AND NOT W, so a waiting thread cannot stay in R
     - none; a fault of the program
   * - C1's level tests take the mask choices and the barrier tests after the 32-bit zero tests, the collapse
       gives one-hot selects that enter the write bus last, C1's bus enters every head field's choice last, and
       each half has its own copy of the transfer's barrier and mask; registers, ports and timing of every
       operation are unchanged
     - C1's path ran through the barrier compares into the zero tests and through the binary pop count into the
       bus, and the shared transfer registers fed both halves (run cts-10)
     - -123.4 ps at SS after the tree
   * - levels past the copies that empty with copy 2 pop in the same C1 cycle (the run, 12 flip-flops a warp)
     - each empty level past the copies was read back as the top and popped by an internal test, 11 cycles a level
     - run worst_latency failing with ``deep_collapse_latency`` at 26, 37 and 48 cycles for five, six and seven
       levels against the specification's 15, and ``empty_run_latency`` at 38 against 8
   * - C1 holds a transfer while an internal test of its warp is pending, as it holds a result
     - C1 held only results on a pending test. A transfer that entered C1 at the edge at which a top fill asked for a
       test was applied ahead of the test, to the level that the test was to pop, and the path that it completed
       resumed at that level
     - run spill on the RTL of 2b5fd55, hold case: group of warp 0 at PC 0x1818 where 0x1817 was expected
   * - C1 clips the mask of a BRA, BREAK or EXIT only once no other wait holds the result
     - the clip was formed from the head as it stood while the result waited for an arriving top or a pending test,
       so a result of the path that was about to reconverge was clipped against the empty top and applied with no
       threads
     - run same_warp on the RTL of 2b5fd55, clip case: group of warp 0 at PC 0xb28d where 0xb28e was expected
   * - the gate of the fields that only C1 writes opens for the warp of every valid operation in C1, and C1's bus
       for those fields carries the held copy's value when C1 does not write; registers and ports are unchanged
     - the gate's enable was C1's write select, which waits on C1's stall and legality, and a gate's enable is timed
       against its own clock, ahead of its flip-flops (run place-14)
     - -128.5 ps at SS after the tree
   * - the run pops only with a copy 2 that pops with no threads, and a copy 2 that reconverges pops four levels
     - the run popped whenever copy 2 passed, also with threads, and its anchor became the top, so the levels between
       were lost and a later BSYNC on one of them passed at its own PC
     - runs exits and warpsync on the RTL of 0cda6b3, case ``lift``: group of warp 4 at PC 0x3d0c where 0x3d0d was
       expected
   * - the run keeps a union of its levels' threads and marks the levels that a pop lent to the copies, so that BREAK,
       BMOV in and inner regions that open and close leave it whole (36 flip-flops more a warp)
     - the run ended on a BREAK of the top or a copy and on a BMOV in, and a pop left its barriers in the set, where
       they stopped it; each empty level past the copies was then read back and popped by an internal test, 11
       cycles a level
     - run worst_latency on the RTL of 0cda6b3, case ``inner5``: group 26 cycles after its result, against 15
   * - the run keeps its anchor's threads outside the level above it, so that the anchor pops with the run once they
       have exited, and the threads that BREAKs took out of every level of the run leave its union; a departed copy
       that the sequencer has not filled passes with the run, and a job that its warp's pop or push dropped no longer
       holds the warp (44 flip-flops more a warp)
     - threads that broke out of every level of the run stayed in its union, an outer level that held threads outside
       the level above it never joined the run, and a collapse in the cycles after a pop stopped at the level that
       the pop had lent to copy 2; each empty level was then read back and popped by an internal test, 11 cycles a
       level
     - run worst_latency on the RTL of f0b183c, case ``broke5``: group 26 cycles after its result, against 15
       (``outer4`` 26, ``popped4`` 18, ``popped7`` 51; run bench-9)
   * - levels that move past copy 2 one after another, each with threads outside the level above it, form one anchor
       group that pops as a whole, and a pop of one level more than the run holds lends the group's newest level to
       copy 2 and keeps the rest (8 flip-flops more a warp)
     - each such level became the run's single anchor in place of the one before, and a pop that brought the anchor
       into copy 2 cleared it, so the levels below the anchor were read back and popped by an internal test, 11 cycles
       a level
     - run worst_latency on the RTL of fb60b65, cases ``chain3`` and ``chain4``: group 23 cycles after its result,
       against 15 (``chain_low`` and ``chain_break`` 23, ``chain_three`` 31; run bench-10)
   * - the newest level of an anchor group keeps a side mask of its own and pops alone with the top, the copies and
       the run where the group cannot pop as a whole (32 flip-flops more a warp)
     - the group popped only as a whole, so while an older level of it still had threads to run, its empty newest
       level was read back and popped by an internal test, which the single anchor of the RTL of fb60b65 did not need
     - run exits on the RTL of c932467, case ``group_break``: group 23 cycles after its result, against 15
       (``group_side`` 11 against 8 with a front end of 4 cycles; run bench-11)

The outline and the 16 macros do not change. The estimate under Sizes and margins gives the utilization after routing
at 24 warps against the 70% limit.
