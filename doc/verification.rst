Haderslev-RCU verification
==========================

The unit is verified at its ports by a self-checking testbench that runs small test programs. A program is executed
by a front end in the testbench, which stands for the streaming multiprocessor: it takes each issued group, runs the
group's path instruction by instruction from the group's PC and returns the control results that the path produces.
The Python reference model (``model/``) runs the same programs against the specification's semantics and writes, for
every launched warp, the exact sequence of groups and spilled barrier words that the unit must produce. The
generator turns each program and the model's results into one image (``tb/vectors/NAME.hex``) that the testbench
loads with ``$readmemh``.

Each warp has at most one running path, and its sequence of paths depends only on its own results, so the model runs
every warp on its own. The order of groups within a warp is checked exactly. The order between warps, and between
halves, is free.

Test programs
-------------

Each bench run has one program, ``tests/cases/NAME.prog``, written by hand. It holds the instructions, the predicate
tables, the launches and the run's options. A ``#`` starts a comment, and a line that ends with a backslash continues on
the next. Numbers are decimal or ``0x`` hexadecimal, and an underscore inside a number is ignored.

Instructions
~~~~~~~~~~~~

Instructions are placed from the address of the last ``org`` directive, one PC per instruction. A label
(``name:``) may precede an instruction on its line. PCs are in units of 16 bytes, as on the ports.

.. list-table::
   :header-rows: 1

   * - instruction
     - front-end action
   * - ``nop``
     - continue at pc+1
   * - ``jmp L``
     - continue at L, not reported
   * - ``bra P L``
     - report BRA (mask T AND P, target L, next pc+1), the path ends
   * - ``bssy bN L``
     - report BSSY (barrier N, target L), continue at pc+1
   * - ``bsync bN``
     - report BSYNC (barrier N, next pc+1), the path ends
   * - ``warpsync bN M``
     - report WARPSYNC (barrier N, mask M, next pc+1), the path ends
   * - ``break bN P``
     - report BREAK (barrier N, mask T AND P), continue at pc+1
   * - ``yield``
     - report YIELD (next pc+1), the path ends
   * - ``exit P``
     - report EXIT (mask T AND P, next pc+1), the path ends
   * - ``bmov_out bN``
     - report BMOV_OUT (barrier N), continue at pc+1
   * - ``bmov_in bN [mask=M] [late]``
     - transfer a word on ``spill_in_``, continue at pc+1

T is the thread mask of the running path. P names a predicate table, or is ``all`` (every thread).

``bra``, ``break`` and ``exit`` take an optional ``junk=P``. The mask that table P selects, less T, is ORed into the
reported mask. The unit must ignore these bits and record a malformed result.

An instruction that ends the path (``bra``, ``bsync``, ``warpsync``, ``yield``, ``exit``) takes an optional ``ahead``.
In a path that an ``eager`` front end runs ahead of its group, the result is then sent at once instead of waiting for
the group, so the unit can take it before it has issued the group, and the path after it runs from its own group. The
group is still expected, so the result is placed where the unit holds it in C1 until the group's top has been written
and where no other warp of the half is eligible, so that the pick issues that top before the result changes it.

``bmov_in bN`` waits until every word that the warp's earlier ``bmov_out bN`` instructions sent has left on
``spill_out_``, and transfers the latest of them (warp, barrier N, word). With ``mask=M`` it transfers M instead and
does not wait. The warp's next control result is offered only after the transfer. With ``late``, the path continues
at once, and the transfer is offered only after the warp's next control result has been accepted; the warp's results
after that one wait for the transfer. This gives the second arrival order of ``spill_in_`` against ``crh_``.

Predicate tables
~~~~~~~~~~~~~~~~

``pred NAME = M0 M1 M2 ... [rot] [repeat]`` defines a table of thread masks. An instruction that uses the table takes
entry k, where k is the number of earlier executions of that instruction by the same warp since its launch, clamped to
the last entry, or taken modulo the number of entries with ``repeat``. With ``rot`` the entry is rotated left by the
global warp number, so warps that share a program diverge differently. ``M*N`` stands for N copies of M.

Launches and options
~~~~~~~~~~~~~~~~~~~~

``launch warp=W mask=M pc=L at=C [figure=NAME] [early] [timed] [waits] [eager] [limit=N] [latency=N]`` launches global warp W (or a range ``W0-W1``) with
thread mask M at the PC of label or number L. The LAUNCH result is offered on the warp's half's port from cycle C on,
and not before the warp's previous launch has retired or was cut by a core reset. A launch whose cycle falls inside a
core reset is offered during the reset, so it must be accepted at the first edge at which the port may accept. With
``figure=NAME`` the testbench prints ``FIGURE NAME`` with the largest result-to-group latency of the launches that
name it (Figures). A name has 1 to 32 lower-case letters, digits and underscores. With ``early`` the front end
runs the first path as soon as the LAUNCH is accepted, so the path's first result follows the LAUNCH on the next cycle
and sees the launched mask. The launch group is still checked, but its path is not run again. It must be issued before
that result changes the top, so an early launch is placed where no other warp of its half is eligible. With ``timed``
each path-ending result of the launch must be followed by the warp's next group after exactly six cycles, counted as for ``result_to_issue_max``. A timed launch is therefore placed where its results meet no
interlock that the specification lists, and any other wait fails the run. With ``waits`` the launch is meant to meet
the waits that the specification lists, so its half's port is spared the ``ready_held`` check while it is active. With
``limit=N`` each result-to-group latency of the launch must be at most N cycles, in place of the run's
``latency_limit``, and the launch is left out of ``worst_result_to_issue``. This is for a case that the specification
gives as slower than the run's limit. With ``latency=N`` every path of the launch returns its first result N cycles
after its group (1 to 15), in place of the run's front-end latency. With ``eager`` the front end runs the warp's
next path as soon as the result that ends the current one has been accepted, from the group that the image expects
next, so the new path's first results follow at once (the interface allows any result right behind another of its
warp). The result that ends the new path waits until the path's group has been taken, so the group still shows the
path as it starts, unless its instruction is marked ``ahead``. The group is checked, and its path is not run again.

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``option pairing on|off``
     - pairing at the start (CONTROL bit 0), written through the ring before the first launch
   * - ``option latency MIN MAX``
     - front-end latency L in ``clk`` cycles, drawn uniformly for each path (default 4 to 8). The first result of
       the path can be taken at the earliest L edges after the edge that took its group
   * - ``option ready PORT PERMILLE``
     - chance per cycle that the ready of ``ig0``, ``ig1`` or ``spill_out`` is high (default 1000)
   * - ``option seed N``
     - seed of the testbench's random draws
   * - ``option warps N``
     - the ``NUM_WARPS`` that the unit is built with (even, 24 to 32, default 24). Launches name warps of the unit,
       and an injection for any other local warp is expected to be dropped
   * - ``option watchdog CYCLES``
     - ``clk`` cycles after which the run fails
   * - ``option workload``
     - the run measures and prints the throughput figures
   * - ``option ready_held``
     - the run fails if ``crh_ready`` is low at an edge at which its port is offered a result, from the first edge at
       which the port may accept after a reset. Each such edge is printed, up to 20
   * - ``option bursts``
     - once a result or transfer of a warp has been taken, the port offers that warp's next result before any other
       while it has one ready, so the results of one path follow each other on consecutive cycles
   * - ``option latency_limit CYCLES``
     - the run prints ``FIGURE worst_result_to_issue`` and fails if a measured result-to-group latency exceeds
       CYCLES
   * - ``at C ready PORT PERMILLE``
     - from ``clk`` cycle C on, the duty of that ready changes
   * - ``reset core|ring at=C length=N phase=PS [busy]``
     - the domain's reset is asserted PS picoseconds after rising edge C of its own clock, for N of its cycles. With
       ``busy`` (core only) both ``crh_`` ports and ``spill_in_`` are offered something at each of the three edges
       after the fall that may still accept it: a LAUNCH at PC 0 of a random local warp, and a transfer of random
       warp, barrier and mask. The reset must discard whatever is accepted then, so a group or an error that follows
       from one fails the run
   * - ``inject PORT at=C [active|retiring] warp=W op=O barrier=B mask=M next=P target=P status=S``
     - a raw result on ``cr0``, ``cr1`` or ``spill_in`` (which uses warp, barrier and mask), offered from cycle C, and
       with ``active`` only once warp W of that port has been launched and not retired. With ``retiring`` it is a
       LAUNCH, offered once the result after which warp W retires has been accepted and before the retire group is
       taken, so it follows that result on the port. S is the STATUS error bits that it sets, which is always 2
       (malformed)
   * - ``ring read|write addr=A [data=D] [node=N] at=C [end] [expect=V] [compare=K]``
     - a ring frame sent at ``ring_clk`` cycle C, or with ``end`` C cycles after the last launch has retired or was
       cut, and the returned data word must equal V in the bits of K

With ``expect=status`` the generator fills in the expected STATUS: bit 15, the error bits of every launch and
injection of the run, and the warp number when exactly one warp erred (otherwise bits 8 to 4 are not compared). A
read of CONTROL with no ``expect`` compares bits 1 and 0 with the last value written, and a read of ID compares the
constant.

Cycles are counted in rising edges of the named clock, from 0 at the first edge after that domain's power-up reset
is released. Anything offered or sent at cycle C is driven after edge C, so edge C+1 is the first that can take it.
A reset phase lies strictly inside the clock period, and the reset is released PS picoseconds after edge C+N.
Unless ``node`` is given, a frame is addressed to the unit (node 1), and A is a number or one of ``control``,
``status`` and ``id``. Warp numbers in a program are global
({half, local}) and assume the ``NUM_WARPS`` that the image records.

Vector images
-------------

An image is a flat array of 64-bit words, one per line in hexadecimal, read with ``$readmemh`` into
``logic [63:0] mem[]``. Offsets are word indices from the start of the image. Unused bits are zero.

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0
     - 64'h5243_5556_4543_0001 (format 1)
   * - 1
     - number of words in the image
   * - 2
     - options: {offset, 8}
   * - 3
     - launches: {offset, number of records}, four words each
   * - 4
     - program: {offset, number of instruction words}
   * - 5
     - predicate tables: {offset, number of tables}
   * - 6
     - expected groups: {offset, number of words}
   * - 7
     - expected spill words: {offset, number of words}
   * - 8
     - events: {offset, number of records}, two words each
   * - 9
     - injections: {offset, number of records}, three words each
   * - 10
     - ring frames: {offset, number of records}, two words each
   * - 11
     - figure names: {offset, number of names}, four words each
   * - 12 to 15
     - zero

Each directory word is {offset[63:32], count[31:0]}.

Options
~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - meaning
   * - 0
     - [0], [1], [2], [3]
     - pairing at the start, workload run, ``ready_held``, ``bursts``
   * - 1
     - [63:0]
     - seed
   * - 2
     - [63:32] maximum, [31:0] minimum
     - front-end latency in cycles
   * - 3
     - [15:0] ``ig0_ready``, [31:16] ``ig1_ready``, [47:32] ``spill_out_ready``
     - duty at the start, per mille
   * - 4
     - [31:0]
     - watchdog in ``clk`` cycles
   * - 5
     - [31:0]
     - ``NUM_WARPS`` assumed by the model
   * - 6
     - [27:0]
     - PC of the first program word
   * - 7
     - [31:0]
     - ``latency_limit`` in cycles, 0 for none

Launches
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
   * - 0
     - [63:32] cycle, [31:24] own latency limit (0 for none), [23:16] figure (1 for the first name, 0 for none),
       [12] eager, [11] waits, [10] timed, [9] early, [4:0] global warp
   * - 1
     - [63:60] front-end latency (0 for the run's), [59:32] start PC, [31:0] mask
   * - 2
     - {offset, count} of the launch's expected groups
   * - 3
     - {offset, count} of the launch's expected spill words

Records of one warp are in launch order. An expected group word is [63] retire, [59:32] PC, [31:0] thread mask of
the warp, and a retire group is 64'h8000_0000_0000_0000. The last group of a launch that retires is its retire group.
An expected spill word is [44:40] global warp, [34:32] barrier, [31:0] mask, in the order in which the warp's words
must leave on ``spill_out_``.

When a core reset starts, every launch that has been accepted and has not retired is cut. The groups and spill words
seen for it so far must be a prefix of its lists, the front end drops its results and barrier words, and later
launches proceed as listed. A ring reset changes no list.

Program
~~~~~~~

Word i holds the instruction at PC (options word 6) + i. A PC with no instruction holds op 15, and a path that reaches
it fails the run.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [63:60]
     - op: 0 nop, 1 jmp, 2 bra, 3 bssy, 4 bsync, 5 warpsync, 6 break, 7 yield, 8 exit, 9 bmov_out, 10 bmov_in
   * - [58:56]
     - barrier
   * - [55:48]
     - predicate table, 255 for all threads
   * - [47:40]
     - junk table, 255 for none
   * - [34]
     - ``ahead``
   * - [33]
     - ``bmov_in`` transfers the mask in [31:0]
   * - [32]
     - ``bmov_in`` is late
   * - [31:0]
     - target PC in [27:0] (jmp, bra, bssy), or mask (warpsync, ``bmov_in`` with a mask)

Predicate tables
~~~~~~~~~~~~~~~~

The section starts with one directory word per table, [63] rotate, [62] repeat, [55:32] number of entries, [31:0]
offset of the first entry. Each entry word holds a mask in [31:0]. Junk tables are predicate tables.

Events
~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
   * - 0
     - [63:32] cycle of the event's clock, [2] busy (core reset), [1:0] kind (0 ready duty, 1 core reset, 2 ring
       reset)
   * - 1
     - duty: [33:32] port (0 ``ig0``, 1 ``ig1``, 2 ``spill_out``), [15:0] per mille; reset: [63:32] phase in ps,
       [31:0] length in cycles

Events are sorted by kind and then by cycle.

Injections
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
   * - 0
     - [63:32] cycle, [25] behind the retiring result, [24] only while the warp is active, [18:16] STATUS bits set,
       [1:0] port (0 ``cr0``, 1 ``cr1``, 2 ``spill_in``)
   * - 1
     - [63:60] op, [58:56] barrier, [52:48] warp (local on ``crh_``, global on ``spill_in_``), [31:0] mask
   * - 2
     - [59:32] target PC, [27:0] next PC

Every injection is dropped by the unit and changes no warp.

Figure names
~~~~~~~~~~~~

Each name is 32 ASCII characters in four words, first character in bits 63 to 56 of the first word, padded with
zero bytes. Names are numbered from 1 in the order in which launches first use them.

Ring frames
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
   * - 0
     - [63:32] ``ring_clk`` cycle, [31:16] header word, [15:0] data word
   * - 1
     - [32] sent after every launch has retired, [31:16] expected data word on ``ring_out_``, [15:0] bits compared

The header leaves ``ring_out_`` unchanged. For a frame to another node, or a write, the expected data word is the data
word itself.

Reference model
---------------

The model (``model/rcu_model.py``) holds one warp's head, stacks, barrier words, wait and exit masks, and applies
results exactly as the specification states them. That covers the majority path (the taken path on a tie), pops with
refills of the second split entry, the reconvergence test with R on top after a path-ending operation and below the
running top after BREAK or a refill, an empty R popped without a push and retested once the next level is loaded,
WARPSYNC (pass, later subset, first subset with L = m AND NOT X), BREAK, the YIELD swap test, EXIT, BMOV out and in
with the masks reloaded, retirement with one retire group, LAUNCH with the exit row written as the inverse of the
mask, and overflow with the dropped entry. ``model/frontend.py`` runs each launch with the front-end rules above.

``python3 model/generate.py`` writes every image. With ``--check`` it writes nothing and fails when a committed image
differs from a fresh generation, or when an image has no program. The generator also fails when a warp hangs (no path
to run while not retiring), when a path runs into a PC with no instruction, when an injection would be applied
instead of dropped, or when one operation would make more than one access to a single-port store. With ``--warps N
--out DIR`` it writes the images for a unit of N warps into DIR (Runs at 32 warps).
``python3 -m unittest discover -s model`` runs the model's own tests, which include the three cases of "Control Flow
Management in Modern GPUs" (section VI) worked by hand and the review cases.

Memory accesses are counted per operation, where an operation is an accepted result, a ``spill_in_`` transfer or an
internal reconvergence test. The split stack counts the net change of the entries in memory, so a pop followed by a
push in one operation costs nothing. The model keeps count of the level copies in the head: a level that becomes the
top without a copy costs a read of the reconvergence stack, the barrier word, the exit row and the wait row, and
after each input the copies are filled again, each fill costing a stack read, a barrier read and an exit-row read.
These reads are the sequencer's and are left out of the check of one access per operation on the single-port stores.
Each wait or exit row that an operation changes counts as one write-back.

Runs
----

Each run is one image, selected with ``+test=NAME``.

The workload, branches, pairs, spill, exits, same_warp and worst_latency runs end with a read of STATUS, which must
show no error bit, since their traffic is legal. A spurious error (for example a barrier-overwrite report caused by another warp's
barrier state) then fails the run even where the paths stay right.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - The sustained mix described below (Workload). It gives the throughput and latency figures and the activity
       for power.
   * - ``branches``
     - An if/else burst of twelve warps in half 0 inside an outer region, so that every reconvergence refills from
       memory. Also early reconvergence with BREAK, a spin lock with YIELD, a BREAK that empties the pending mask
       followed by a divergent BRA of the running path, YIELD with a second path that is no sibling and with none,
       three nested levels with EXIT, uniform branches and a BSYNC with no point (in warp 23, and in warps 8 to 11
       once their burst has retired). Two early launches in an idle
       half 1 send a BRA of no thread and an EXIT of half the threads right behind their LAUNCH, and each must see
       the launched mask. Last, warps 4 to 7 of each half refill an outer level at every reconvergence while timed
       warps 0 to 3 of the half run paths of a single YIELD or BRA, so a refill of one warp must not delay another
       warp's result.
   * - ``spill``
     - The nested case with B0 spilled, with ``spill_in_`` before the BSYNC and after it. Also BMOV_OUT followed at
       once by BSSY on the same barrier, all eight barriers spilled and restored after some threads exited, a restore
       below the top and a restore with a mask from the program. A word moved in late waits in the ``spill_in_``
       buffer while the BSYNC ahead of it refills the outer level, and must leave again unchanged on a BMOV_OUT made
       inside the outer region, whose barrier stays valid. A BREAK right behind its BSSY waits a cycle in C1, and
       a word moved in late behind the BREAK must still be applied after it. A BSSY is followed on the next cycle by
       a BMOV in of the old top's barrier, once after four BREAKs have popped the levels that the copies held, so
       that the top arrives from memory while the BSSY waits, and once without. Last, six warps of half 0 keep a
       transfer offered in every cycle, each followed at once by a BSSY or a BMOV_OUT of its own warp, while the
       other six send BSSY and BREAK back to back. Every warp spills b0, loses thread 2 by EXIT and moves
       the word back in, before its BSYNC and after it, so that only the exit mask keeps thread 2 out of the top's
       mask and out of the transfer's test. In half 0 each warp has a mask of its own in the case after the BSYNC,
       so a result that waits while another warp's transfer takes C1 must then read its own head.
       Last, in the hold case (warps 0 and 16, each alone in its half), thread 9 waits at an outer level, thread 7
       waits in the split stack, and thread 24 opens eight levels, spilling b0 between two levels on b0. Its EXIT
       pops four levels in C1 and the next two through top fills and their internal tests, which leave the outer
       level on b0 on top with b0 invalid. Thread 7's path then moves b0 in with thread 9 alone, 1 to 12 cycles
       after its group (``latency=1`` to ``12``), so that in some launches the transfer reaches C1 at the edge at
       which a fill lands and asks for its test. It must complete the level that is left on top, not one that a
       test has still to pop, and thread 9 resumes there once thread 7 exits.
   * - ``warpsync``
     - WARPSYNC of the full mask on a converged warp, after an early EXIT and after a LAUNCH of threads 0 to 15.
       A first subset on b5 while the other path runs a region on b1 before its own WARPSYNC. Three subsets, a
       subset whose partner exits, a mask of part of the warp, and WARPSYNC inside a BSSY region. Threads that
       break out of b0 and still arrive at its BSYNC wait with no point to release them, so a WARPSYNC of the whole
       warp is a first subset with no other path and no point below it. The warp must stay active until a late BMOV
       of the running threads into the WARPSYNC's barrier lets it pass. Once these warps have retired, 40 nested
       BSSY with the barrier spilled at each level drop seven levels with the overflow bit, and 32 one-thread paths
       leave 30 split entries in memory. STATUS at the end must show the overflow bit of warp 0 alone. A WARPSYNC
       of the whole warp inside a region over the lower half is reached first by the lower half, then two threads
       of the upper half exit and the rest arrive as the later subset. Warp 0 then overflows once more above levels
       on b0 to b6 and 26 spilled b7 levels, with a new b7 level on top, so the levels past the copies must not pop
       with the empty copies, and the lower threads complete the b7 levels one at a time. Every warp spills the barrier of an outer
       level, which then becomes the top again from its copy, and a WARPSYNC on that barrier must be a first subset
       there, since the level is of kind BSYNC. The BSYNC that uncovers the level ends a path of its own, so C1 reads
       the copy from the head file and not from its own write of the BSSY before it. Last, copy 2 is a WARPSYNC
       level that reconverges with a thread while the levels above it empty (``lift``), and the levels past the
       copies must stay.
   * - ``exits``
     - Every thread exits inside two nested regions and the warp is launched again. Threads wait at an outer BSYNC
       while the rest exit inside two nested regions (the exit cascade, whose launch prints
       ``exit_cascade_latency``). An EXIT that reconverges while part of its path lives on, EXIT of part of a path
       and of no thread, and repeated launches of warps in both halves.
       Last, every warp of half 0 sheds one thread at a time. In odd warps the thread exits inside an inner region
       of its own, so the EXIT writes only the exit row and the outer level is refilled behind it, while the EXITs
       of even warps write both rows. The refill must wait for the exit row write when that write is still queued.
       Then every warp but warp 9 nests six levels and pops them one at a time, which keeps both sequencers
       filling copies, while warp 9, with a front end of one cycle, reconverges two of its levels about six cycles
       apart and then exits part of its threads. Then the upper threads of a region exit inside one, two or three
       inner regions while the lower ones still wait in the split stack, so the collapse must stop at the region,
       and every warp nests six levels of shrinking masks, each BRA leaving one thread behind that exits once the
       levels inside have reconverged. Last come levels past the copies that must not pop with an empty copy 2 (Run
       past the copies in the specification): a level that also holds threads that live on, b0 opened twice with a
       spill between so that the collapse stops at the outer b0, a level whose barrier is spilled, a word moved into
       a level past the copies that keeps the waiting threads in it (in two warps of each half at once, so that C1
       reads those heads back from the file), a thread that breaks out of copy 2's region and the three inside it
       before the others exit, and a WARPSYNC level read as the top below two levels that empty at once. In each, a
       sibling path or the threads that live on complete the level where the collapse stopped. Three such cases
       follow in a warp of each half. A BSSY right behind the BSYNC that uncovered copy 2 moves that level back
       into memory before the sequencer has read it (an ``eager`` front end of one cycle), and it rejoins the run
       unread. The threads that live on break out of every level
       down to the second level past the copies, which empties and pops by its own read while the level below
       keeps them. The top opens a barrier that a level past the copies holds, after a spill, so the collapse stops
       at that level until a sibling path moves a word in. Then copy 2 reconverges with a thread while the levels above it empty
       (``lift``, and ``lift7`` with a level below), and the BSYNCs of the two levels past the copies must each
       reconverge at its own level. Where the head pops levels that it has not read, no level that holds a live
       thread may pop: threads 12 to 15 break out of the levels above the anchor and wait at it
       (``anchor_brk``), a word moved onto the anchor's barrier adds threads that wait below it (``anchor_mov``),
       a word moved onto copy 2, the level above the anchor, leaves threads in the anchor alone
       (``anchor_above``), an anchor whose barrier is spilled waits for the word moved in after the EXIT
       (``anchor_spill``), and a departed level that copies not departed separate from the run pops without taking
       the run's barriers with it (``run_split``, four warps with front ends of 4 to 8 cycles); a word moved onto one level of the run puts broken threads back while the run's barriers
       are being broken (``run_mov``), and a thread that broke out of one level of the run but not the other stays
       in it (``run_part``). Two outer levels that each hold threads outside the level above them form one anchor
       group, which must not pop while one of its levels holds a live thread: threads outside the older level are
       still to run (``group_side``), threads break out of the newer level and wait at the older one
       (``group_break``), and once a pop has lent the newer level to copy 2, threads leave every level above the
       older one, by BREAKs (``group_above``) or by a word moved into the lent level before the sequencer has read
       it (``group_move``), and wait at the older level. A word spilled and moved back into the newer level
       (``group_spill``) or the older one (``group_spill_outer``) leaves the newer level alone in the group, and the
       older one is read back. In ``group_side`` and ``group_break`` the newer level must still pop alone with the
       levels above it, so they run alone in their halves with a front end of 4 cycles, are held to 8 and 15 cycles
       and print ``group_side_latency`` and ``group_break_latency``. The barrier of a group's only level is spilled
       and opened again by an inner region, which at the last EXIT is the top (``reuse_top``), copy 0 (``reuse_copy``)
       or a level of the run (``reuse_run``), so that level must not pop although its threads outside the level above
       have exited, and it waits as the top for the word moved in after the EXIT. A seven-level kernel runs six passes
       in every warp with masks that rotate by warp and pass, breaks threads out of the levels in varied sets, exits
       at every depth, and spills and restores two barriers of the run.
   * - ``pairs``
     - Every warp of half 0 has at most 16 threads and all run one uniform program, so every group can be a pair.
       In half 1, 17-thread and 15-thread warps leave only some pairs fitting. Each pass runs two inner regions
       without divergence inside an outer region. A second pass has a 32-thread warp in each half among small ones,
       and in half 1 a single 15-thread warp that is the only partner the 17-thread warps fit. A third pass lets
       every warp split its own way. Last, both ready inputs are held low until groups of other warps fill each
       half's output and later tops must wait. Warps 20 and 25 wait at the PC from which warp 26 was just issued,
       and warp 26's next top must join neither. Launches of three more warps keep warp 26's YIELD off ``cr1_`` until
       they have waited there for some cycles. Warps 1 and 27 wait at PC 0 beside a 32-thread warp at another PC,
       which must not join them either. In half 0, warp 10 waits at another PC than warp 1, and the LAUNCH of warp 11
       at PC 0 writes the last new top before the groups leave, so warps 1 and 10, which fit together, must not
       pair. Last, with both ready inputs mostly low, every warp loops between two PCs of a
       block that it shares with one other warp of its half, so tops of many PCs wait together, a warp leaves a PC
       at which its partner still waits, and only the two warps of one block may ever pair.
   * - ``malformed``
     - First, ``spill_in_`` transfers for local warps 12 to 15 of both halves, and then LAUNCH with threads on both
       ``crh_`` ports for local warps 12 to 15. Each kind is alone between two STATUS reads, and the two reads are
       separated by a clear through CONTROL. The first read must also name warp 29, the first to err. Then mask bits
       outside the path on BRA, BREAK and EXIT, a WARPSYNC whose path lies outside its mask, and dropped results:
       reserved codes, other operations for local warps 12 to 15, operations for idle warps, LAUNCH of an active
       warp, LAUNCH with no thread, LAUNCH right behind the EXIT that retires the warp (before its retire group is
       picked) and ``spill_in_`` for an idle warp. STATUS is read, cleared through CONTROL and read again, and ID,
       CONTROL, an unused address and a frame for another node are checked.
   * - ``backpressure``
     - ``ig0_ready`` and ``ig1_ready`` at partial duty with windows held low, and ``spill_out_ready`` held low for
       400 cycles while every warp sends a stream of BMOV_OUT. Pairing is off. Half 0 then runs the stream again
       without threads 15 and 31 while ``spill_out_ready`` is at partial duty, so its words leave from the spill-out
       queue with those bits clear.
   * - ``core_reset``
     - A core reset of 20 cycles while all warps but warp 27 run. Launches and a ``spill_in_`` transfer for the idle
       warp 27 are offered during the reset and must be taken in the first cycle that the ports allow. The reset is
       ``busy``, so whatever the ports accept in the three cycles after the fall must be discarded. STATUS shows
       only that transfer.
   * - ``short_resets``
     - Core and ring resets of two cycles of their own clock, four of each at different phases. A core reset this
       short ends within one ``ring_clk`` period while the status handshake runs. After them, pairing is written off
       and a ring reset of three cycles comes while every warp runs. CONTROL is read in the first ring cycle after
       that reset and must show pairing on again.
   * - ``same_warp``
     - Local warp 0 of each half runs paths whose results follow one another on consecutive cycles (``bursts``), so
       that every kind of result comes right behind another result of the same warp: BSSY behind BSSY, BREAK and
       BMOV_OUT, a diverging BRA behind BSSY, uniform BRA taken and not taken, BSYNC behind its own BSSY and behind
       BREAK, WARPSYNC as first subset, later subset and pass, YIELD that swaps behind a BREAK on the top's barrier,
       EXIT of part of a path behind BSSY, EXIT of a whole path behind BMOV_OUT that reconverges its region, BREAK
       behind BREAK, and a ``spill_in_`` transfer onto the top's barrier with the BSYNC right behind it. Eleven warps
       of each half run single uniform branches, so the port is offered a result in every cycle. The run has
       ``ready_held`` and is described below (Directed runs). Once these launches have retired, launches with
       ``waits`` meet the specification's waits, with a front end of one cycle in half 0 and two in half 1: a
       diverging BRA right behind an early LAUNCH (twice, taking 8 of the 32 threads, so that the count of the
       warp's previous top would put the taken path on top), the first result of a path while its warp's top is read from
       memory and then behind the internal test that the fill asks for (in ten warps, so that results of other
       warps wait behind the tests), and an EXIT of one thread and a BSYNC behind a top fill that queues behind
       three other warps' fills. Then every warp in turn has an ``eager`` front end that sends a BREAK right
       behind the BSYNC that pops its split stack, so the BREAK waits while the second entry is read from memory,
       and then completes its region, which moves that entry back down into memory. Last, in the clip cases
       (warps 0 and 16), thread 19 waits at b2 while thread 6 opens four more levels, and the EXIT of thread 6 empties
       them, so b2's level is read from memory and reconverges with thread 19 alone. An ``eager`` front end sends the
       first result of the reconverged path 1 to 6 cycles after the EXIT, while that path's top is still empty: a
       BRA of thread 19 marked ``ahead`` (clip) or a BREAK of thread 19 (cut). Each waits for the top and the
       internal test and must then see thread 19 as T, so the BRA is uniform and taken and the BREAK records no
       error.
   * - ``worst_latency``
     - The worst cases of result-to-group latency, each alone in its half: every warp of
       half 0 reconverging an inner region within a few cycles of the others, each reconvergence loading the outer
       level from memory; a BSYNC right behind a BMOV in onto the top's barrier, around an inner region that reuses
       the barrier; and the exit cascade at nesting depths 1, 2 and 3, where threads wait at an outer BSYNC and every
       other thread exits inside the nested regions, the last at depth 3 also in warps 6 to 11 of half 0. The depth-3
       cascade comes once more in warps 11 and 27 after a fifth, inner level has reconverged, so that b0 is in copy 2
       only once the sequencer has read it back from memory, and the EXIT collapses onto that copy. These are the
       highest local warps of their halves, which the sequencer serves last among copy-2 jobs. Each case
       prints its own figure, and the run has ``latency_limit 8``. The same cascade at depth 4, five levels of which the four innermost empty at once,
       prints ``exit_cascade_latency_depth4`` and is held to 15 cycles (``limit=15``), as the Directed runs below
       explain. In warps 2 and 18, three BREAKs empty three levels and the last pops them at once, so the outer
       level becomes the top from copy 2, and the BSYNC right behind it must find that level in the head. These
       launches are ``timed`` and print ``break_collapse_latency``. Last, every warp of both halves runs the depth-4
       case at once, so that each half's top jobs queue in warp order, and prints ``queued_cascade_latency``. Then
       the same cascade with four to seven empty levels past b0, in a warp of each half, prints
       ``deep_collapse_latency`` and is held to 15 cycles, and eight empty levels with no level below them, in a
       warp of each half, print ``empty_run_latency``, the latency of the sibling path's next result. In the
       seven-level case the path that reconverges at b0 opens the three barriers of the run again, which the run's
       pop must have made invalid, or STATUS shows an overwritten barrier. Last, every
       warp of both halves runs the five-level case at once, with a word moved into an unused barrier after its
       BSSYs, so that C1 reads each head back from the file after the side port's write, and prints
       ``queued_cascade_latency``. Once these have retired, the six-level case runs in a warp of each half after one
       thread has exited inside the third level, so that the levels which the run takes hold that thread in their
       copies, and it is held to 15 cycles like the other deep cases.

The findings of the design review are covered as follows: DR1 by the reconverged masks of every run, by
``result_to_issue_max`` and by ``worst_latency``, DR2 by the burst in ``branches``, DR3 by ``warpsync``, DR4 by ``spill``, DR5 by every if/else
and by ``results_per_cycle``, DR6 by ``core_reset`` and ``short_resets``, DR7 by ``backpressure``, DR8 by ``exits``
and DR9 by ``pairs`` and the workload's two capacity figures. DR10 concerns hold timing and has no run.

The split stack cannot overflow. Each split entry holds its own threads, which are neither waiting nor exited, and a
reconverged path holds only waiting threads, so at most 32 entries exist and the split stack's overflow handling is
not reached by any run.

The result stage keeps with each result a copy of its warp's top valid bit (``result_top_valid``). The copy only
decides whether a BREAK that reconverges puts the reconverged path on top or below the running path. A BREAK is sent
by the running path, and it is applied only with decisions formed from the current head, so the copy is always set
when it matters. A mutation that holds it at 1 therefore cannot be seen at the ports, and no run is meant to catch
it.

Workload
~~~~~~~~

The workload runs one kernel on all 24 warps with pairing on and ``igh_ready`` held high, and the front end returns a
path's first result 4 to 6 cycles after its group. Each warp runs the kernel three times, retiring and being launched
again at once, so launches and retires go on while the figures are measured. In the first and third launches half 0
has six warps of 16 threads and six of 32, and half 1 three of 8, three of 12 and six of 32. The second launches are
all of 32 threads.

The kernel is four passes through a loop inside an outer region on b7. Each pass runs the following:

* an if/else region (b0) with two inner regions without divergence on one side and a second divergence in a nested
  region (b2) on the other,
* a WARPSYNC of the whole warp behind a branch that diverges on the third pass, so the WARPSYNC passes on the
  converged warp three times and is reached by a first and a later subset once,
* on the first and third passes, a search loop of two iterations in a region (b4). Threads that find leave the body
  region (b5) by BREAK and wait at the loop's exit,
* on the second and fourth passes, a lock region (b6). On the second pass the waiters YIELD once to the one thread
  that holds the lock,
* on the third pass, an outer region (b3) whose barrier is spilled by BMOV_OUT while an inner region reuses it, and
  moved back in through ``spill_in_`` right before its BSYNC,
* an EXIT of one thread on the second and fourth passes, and of none on the others.

The kernel ends in a region (b4) in which the threads of one parity wait while every thread of a nested region (b5)
exits, so the nested region reconverges empty and the outer one is tested once its level is loaded. Then the warp
passes the BSYNC of b7 and exits.

The run accepts these results, the same on any correct unit since the paths depend only on the program:

.. list-table::
   :header-rows: 1

   * - operation
     - results
     - share
   * - LAUNCH
     - 72
     - 0.8%
   * - BRA
     - 2,860 (954 diverging, 1,906 uniform)
     - 32.5%
   * - BSSY
     - 2,002
     - 22.8%
   * - BSYNC
     - 2,744
     - 31.2%
   * - WARPSYNC
     - 356 (136 subsets, 220 passes)
     - 4.0%
   * - BREAK
     - 182
     - 2.1%
   * - YIELD
     - 72
     - 0.8%
   * - EXIT
     - 432 (144 of a whole path, 288 of part of a path or of none)
     - 4.9%
   * - BMOV_OUT
     - 72
     - 0.8%
   * - total
     - 8,792, and 72 ``spill_in_`` transfers
     -

The rates follow from the shape of compiled control flow, not from a trace. A branch that can diverge sits in a
BSSY region, so BSSY and BSYNC make up about half of the results, and two thirds of the branches are uniform (loop
ends, and branches that every thread of the path takes). BREAK, YIELD and BMOV belong to particular code (loops left
early, locks, barriers saved around deep nesting), so each stays near one or two results in a hundred. WARPSYNC comes
once a pass, as a warp-level reduction in a loop body would have it. A kernel of about 120 results a warp keeps
LAUNCH near one result in a hundred, often enough that every warp retires and starts again twice inside the window.
The predicate tables are rotated by the warp number, so the warps diverge differently and reach their points at
different times, and pairs form only where warps happen to wait at one PC.

The window opens at the first edge at which the first launch of every warp has been accepted, and closes at the
retire group of the first warp whose last launch ends. Twelve warps a half with a front end of 4 to 6 cycles have
more results ready than a port can take, so each port is offered a result in nearly every cycle of the window. The
testbench prints how many.

Directed runs
~~~~~~~~~~~~~

``same_warp`` has ``ready_held``. The specification (Waits, Throughput) lets ``crh_ready`` fall in reset, for the
waits that it lists, and while an internal reconvergence test or a BMOV in that completes a reconvergence takes C1.
Of these only the spill-out credits are a limit of a shared resource that legal traffic can reach, and the run is
built so that it is not reached, so it allows none of these cases. Each path of warp 0 sends
at most one BMOV_OUT, and the warp's next path starts at least eleven cycles later, by which time the word has left
and its credit has returned. At most two words are in flight, one a half, so at least two of the four credits are
free in every cycle. The run fails if
``crh_ready`` is low at any edge at which a result is offered, once the port has left reset, and every group is
checked against the model as in every run. The launches with ``waits`` come only after warp 0's launches and the
filler warps have retired, so the check is relaxed for a half only while nothing else runs there. They are checked
against the model like every other launch.

``worst_latency`` has ``latency_limit 8``. It prints ``FIGURE worst_result_to_issue``, the largest latency of all its
results, and one figure for each case: ``mass_reconvergence_latency``, ``bmov_bsync_latency``,
``exit_cascade_latency_depth1`` to ``exit_cascade_latency_depth4``, ``break_collapse_latency``,
``queued_cascade_latency``, ``deep_collapse_latency`` and ``empty_run_latency``. The depth-4 case collapses past the
level copies, which the specification gives as t+15 without contention for any number of empty levels (Every thread
of a region exiting). Its EXIT marks the warp's exit row, and no top job starts while that row is marked
(Sequencer), so the group leaves at t+15 even alone in its half. The launch is held to 15 cycles and left out of
``worst_result_to_issue``. In the queued case the EXITs of a half are accepted on twelve consecutive edges in warp
order and the top jobs start two cycles apart (Every thread of a region exiting), so the group of local warp k leaves
15 + 2k cycles after warp 0's EXIT. By the rule of ``result_to_issue_max`` that is 15 cycles for warps 0 to 9 and 16
for warps 10 and 11, whose due edges come after warp 0's group, so these launches are held to 16 cycles and left out
of ``worst_result_to_issue`` as well. The cases of four to seven empty levels, the depth-4 case with more inner
regions, are held to 15 cycles like the depth-4 case, and the five-level case in every warp at once to 16 like the
queued case. So are the cases in which five or six levels over threads 16 to 31 stand above a level where threads 0
to 15 wait and something runs between the last BSSY and the EXIT: an inner region that opens and closes once or
twice (``inner5``, ``inner6``, ``twice6``, and ``inner7`` on the anchor's spilled index), a BREAK of one thread out of
the top or of a level past the copies (``leave5``, ``leave6``, ``leave2``), and a BMOV_OUT with the word moved back
onto a copy or a level past the copies (``spill3``, ``spill5``, ``spill6``). In ``reuse1`` an inner region reuses
the index of a level past the copies after a BMOV_OUT, so that level waits for a transfer and the run must not pop;
its groups are checked against the model and the launch is held to 26 cycles, one more level read from memory.
C1 reads a warp's head from its held copy while it keeps the warp, so a fault in the head file's own copy of the
run's fields shows only when C1 takes other warps in between: ``widen5`` runs two warps of each half together, moves
a word with the waiting threads into the run's only level after the last BSSY, so that the run must not pop, and
the seven-level case runs again in three warps of each half together, whose reconverged paths open their regions on
the run's barriers again, which must then be invalid (the barrier bit in STATUS at the end). Eight barrier indices allow at most seven
empty levels above a level that reconverges, and eight with no level below, which the ``empty_run_latency`` case
covers. In ``reopen8`` (warps 0 to 2 and 16 to 18 together) four BSYNCs pop the inner four of those eight levels one
at a time, so that b3, a departed level of the run, becomes the top, and four BSSYs then push the departed levels back
into memory, where they must rejoin the run. The EXIT must still empty all eight levels at once, which fails if the
head file loses the top's departed mark, because b3 then restarts the run and the levels below it are read back one
at a time. The three kinds of collapse past the copies that the run's anchor, its broken barriers and the
sequencer's dropped jobs serve run one warp of each half at a time, held to 15 cycles: threads that break out of
every level over them and wait at the outer level (``broke4`` to ``broke6``, and ``broke_b0`` with a BREAK out of the
outer level between those on the run's two levels), an outer level that held threads outside the level above it when
it moved past copy 2 and whose threads exit or break out of it first (``outer4``, ``outer5``, ``anchor_left``), and an
EXIT in the cycle after a BREAK that pops the innermost level or the three innermost (``popped3`` to ``popped7``),
while the sequencer is still reading the levels that the pop brought into the copies. In ``chain2`` to ``chain4``,
also one warp of each half at a time and held to 15 cycles, threads 0 to 7 wait at b7, the levels of b5 and b4 below
it each hold four threads outside the level above in a branch of their own, and two to four regions over threads 16
to 31 stand above them. Threads 16 to 31 wait at a WARPSYNC for threads 8 to 15, which exit, and then exit
themselves, so b5, b4 and the regions must pop at once and b7 reconverge, although b7, b5 and b4 each held threads
outside the level above as they moved past copy 2. ``chain_low`` is ``chain4`` with the branches in b4 and b3, and in
``chain_break`` threads 12 to 15 break out of b4 before they exit. ``spill_newest`` moves the word of the newest level
of such a group (b7, with the outer level on b6) out and back in, which leaves that level alone in the group, so one
level is read back and the launch is held to 23 cycles. In ``chain_three`` b5, b4 and b3 each hold four threads in
a branch of their own, and the WARPSYNC level's pop lends b3 to copy 2, so that b5 and b4 must still pop with the
copies. Each figure is the largest
latency of the results of that case's launches, all measured by the rule of ``result_to_issue_max``. The run fails if any latency exceeds eight
cycles. Sign-off reads the figures of a run only when the run passes, so while it fails they stand in its log.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - goal
   * - ``results_per_cycle``
     - ``workload``
     - at least 2.0
   * - ``groups_per_cycle``
     - ``workload``
     - at least 2.0
   * - ``result_to_issue_max``
     - ``workload``
     - at most 8 cycles
   * - ``closed_results_per_cycle``, ``closed_groups_per_cycle``
     - ``workload``
     - printed only
   * - ``worst_result_to_issue`` and one figure for each case
     - ``worst_latency``
     - at most 8 cycles (``exit_cascade_latency_depth4`` and ``deep_collapse_latency`` at most 15,
       ``queued_cascade_latency`` at most 16), or the run fails
   * - ``exit_cascade_latency``
     - ``exits``
     - printed only
   * - ``group_side_latency``, ``group_break_latency``
     - ``exits``
     - at most 8 and at most 15 cycles, or the run fails

Every figure is computed from the ports. The testbench is the front end, so for each warp it knows the edge t that
decides the warp's next group: the edge that accepted the result that ended the path, or the LAUNCH, or a later
``spill_in_`` transfer of the warp (a ``late`` one), which may change that group. By the specification the group can
be on ``igh_`` from edge t+6, the warp's due edge d, and taken at edge d+1.

``results_per_cycle``
  For each port, the edges of the window at which ``crh_valid`` is high are counted, and the results accepted at
  those edges. The figure is the sum over the two ports of results accepted per offered edge. An edge at which the
  front end has no result for a port does not count for that port.

``groups_per_cycle``
  A warp is eligible at edge e when e > d, its group has not been taken and no ``spill_in_`` transfer of the warp is
  still to come. The figure is the number of groups taken at the edges of the window at which both halves have an
  eligible warp and both ``igh_ready`` are high, divided by the number of those edges. A pair is one group, and a
  retire group is a group.

``result_to_issue_max``
  The latency of a result is g - t, where g is the edge that puts the warp's next group on ``igh_`` (as warp a, or as
  warp b of a pair), less each edge e with d <= e < g at which the half puts on ``igh_`` a group that does not hold
  the warp but holds an older one, whose own t is earlier. At those edges the warp is not the oldest eligible one and
  the pick rightly serves the other first, so the count covers exactly the cycles in which the warp is the oldest
  eligible one or not yet due. It is measured for every LAUNCH other than an early one and every result that ends a
  path (BRA, BSYNC, WARPSYNC, YIELD, EXIT), including the one after which the warp retires, whose next group is the
  retire group. BSSY, BREAK and BMOV_OUT leave the path running and have no group of their own, so they are not
  measured, and a wait that they cause shows in the latency of the result that ends the path. A result is left out
  when ``igh_ready`` of its half is low at any edge from t to g, since the output queue then sets the order, and the
  number left out is printed. The workload and ``worst_latency`` hold ``igh_ready`` high, so none is left out there.
  The figure is the largest latency of the run.

A launch with ``figure=NAME`` prints the largest latency of its own results by the same rule, and ``timed`` launches
are held to exactly six cycles by it. A figure with no measured result, and a workload
window without offered or eligible edges, fail the run.

The rule for ``groups_per_cycle`` is the specification's eligibility seen at the ports. A warp becomes eligible when C1
writes its head at t+2, and its group can leave four edges later, so a unit that makes no result wait has an eligible
warp in exactly the cycles that the rule counts. Where the unit makes a result wait (behind an interlock, a refill or
a WARPSYNC in C1), the rule still counts the half as having work, and the wait lowers the figure. This is what the
requirements ask: two groups a cycle, sustained, and each result's group within eight cycles. The testbench infers
nothing from ``crh_ready``.

Results on the changed RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's bench, coverage and mutant checks were run with ``signoff run signoff/rcu.toml --only
lock,design,bench,mutants,coverage -j 3`` (bench-5 with ``--only design,bench,mutants,coverage -j 4``, bench-6 with
``-j 2``). Every bench run passes in each of the runs below. The twelve bench runs take 1.5 s of simulation together
in run bench-4, 1.2 s in bench-5 and 1.2 s in bench-6, against sign-off's 40 s.

.. list-table::
   :header-rows: 1

   * - figure
     - bench-1
     - bench-2
     - bench-3
     - bench-4
     - bench-5
     - bench-6
     - bench-7
     - bench-8
     - bench-9
     - goal
   * - ``results_per_cycle``, ``groups_per_cycle`` (workload)
     - 2.0000, 2.0000
     - 2.0000, 2.0000
     - 2.0000, 2.0000
     - 2.0000, 2.0000
     - 2.0000, 2.0000
     - 2.0000, 2.0000
     - 2.0000, 2.0000
     - 2.0000, 2.0000
     - 2.0000, 2.0000
     - at least 2.0 each
   * - ``result_to_issue_max`` (workload)
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
     - at most 8
   * - ``worst_result_to_issue`` and the figures of depth 3 or less (worst_latency)
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
     - at most 8
   * - ``exit_cascade_latency_depth4`` (worst_latency)
     - not measured
     - 15
     - 15
     - 15
     - 15
     - 15
     - 15
     - 15
     - 15
     - at most 15
   * - ``queued_cascade_latency`` (worst_latency)
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - 16
     - 16
     - 16
     - 16
     - at most 16
   * - line and branch coverage
     - passes
     - 99.4%, 99.2%
     - 99.7%, 99.7%
     - 99.7%, 99.7%
     - 99.3%, 99.6%
     - 99.3%, 99.6%
     - 99.7%, 99.8%
     - 99.7%, 99.8%
     - 100%, 100%
     - 90% each
   * - mutants, all modules
     - 66.7% (20 of 30)
     - 70.0% (21 of 30)
     - 90.0% (27 of 30)
     - 93.3% (28 of 30)
     - 93.3% (28 of 30)
     - 96.7% (29 of 30)
     - 96.7% (29 of 30)
     - 96.7% (29 of 30)
     - 96.7% (29 of 30)
     - 85%
   * - mutants, control logic
     - 50% (10 of 20)
     - 55% (11 of 20)
     - 75% (15 of 20)
     - 90% (18 of 20)
     - 95% (19 of 20)
     - 100% (20 of 20)
     - 100% (20 of 20)
     - 100% (20 of 20)
     - 100% (20 of 20)
     - 70%

Run bench-2 has the seven cases of the design review's third group, bench-3 adds the cases aimed at bench-2's
survivors, and bench-4 adds the eager front end and the cases open1 to open3 and taper. The RTL did not change
between them, so they draw the same mutants. Bench-5 runs on the RTL in which C1 reads a held copy of its head
(Decisions in C1), whose draw differs. Its cases aimed at that draw's survivors are the BSYNC with no point in warps 8
to 11 (``branches``), the BSYNC of the kind case in a path of its own (``warpsync``), the cascade onto a copy 2 that
the sequencer read back (``worst_latency``), the second lead beside warp 26 and warps 1 and 10 behind the filler
groups (``pairs``), the BRA of 8 threads behind an early LAUNCH (``same_warp``) and the late exit case with its own
mask in every warp of half 0 (``spill``).

Two mutants of the draw over all modules survive in bench-5. Neither can change the ports, because the logic that
they change is redundant for every input that the interface allows:

* the zero test of level 2 in the level tests for a first WARPSYNC, with one bit inverted (``rcu_head_update``). In
  that form level 0 is the new WARPSYNC level, whose mask L AND NOT W holds the running path's threads, which are
  live and wait nowhere. Level 0 therefore never pops empty, and the collapse never reaches the test of level 2;
* one bit of X lost in a transfer's R and copy masks in half 1 (``rcu_result_stage``). The side port then writes an
  exited thread into R or a copy, but C1 removes X from R and from every copy before each test and before it forms a
  reconverged path or a new top, and the only other use, the YIELD test, compares R with the top and second masks,
  which never hold an exited thread.

One mutant of the control draw survives: local warp 10 of half 0 counts as having a sequencer job in flight whenever
any job of its half is in its fourth stage. This holds back the jobs of warp 10 while other warps' jobs pass that
stage, so a fill of warp 10 and the group behind it can come later but never differ. No run has a launch of warp 10
held to an exact latency whose fill meets other warps' jobs. Bench-6 has such a launch.

Bench-6 runs on the RTL with C1 restructured (Decisions in C1), whose draw left two survivors in each group on the
bench-5 testbench (93.3% and 90%). Its cases aimed at them are the second stream of half 0 without threads 15 and 31
(``backpressure``), the BSYNC right behind a BREAK that pops three levels onto copy 2 (``break_collapse_latency``) and
the depth-4 cascade in every warp at once (``queued_cascade_latency``, both in ``worst_latency``).

One mutant of the draw over all modules survives in bench-6, the same loss of one bit of X in half 1 as in bench-5.
The masks that it changes hold at most some threads that have exited since the warp's LAUNCH, X only grows until the
next LAUNCH, and that LAUNCH clears R and every copy's known bit. Besides the tests, the reconverged path and the new
top, C1 also removes X before it forms the wait mask, and R and the copies pass the extra bits on only to each other.
A copy that is not known can reach R when it becomes an arriving top, but every operation of the warp waits until the
top fill overwrites R. The run ``spill`` applies such a transfer, with thread 2 exited, in every warp of half 1.

Bench-9 runs on the RTL whose run keeps an anchor and broken barriers: its draw leaves the same single survivor, and
lines and branches are all covered. Bench-7 runs on the RTL of 0cda6b3 and bench-8 on that of d1a960e, whose run past
the copies keeps a union and departed bits. Each leaves the same single survivor over all modules, and the run's union and join test compare
against X as well. The cases of bench-8 aimed at its draws' survivors run two or three warps of a half together, so
that C1 reads the warp's head back from the file: ``widen5``, the seven-level case in three warps and ``reopen8``
(``worst_latency``).

Bench-10 runs on the RTL whose run keeps an anchor group, and bench-11 on the RTL in which the group's newest level
pops alone where the group cannot. Each draw leaves the same single survivor over all modules and none in control
logic, and every line and branch is covered. The cases of bench-10 aimed at its survivors are ``chain_low`` and
``spill_newest`` (``worst_latency``). The test that keeps a newest level that a pop has lent to copy 2 from popping
alone is reached by no case: after such a pop the collapse must pop the lent copy before it reaches the group, and
that copy holds the anchor barrier, so the test against the known copies already fails.

The nine lines and two branches that coverage misses in bench-5, and again in bench-6, are the choice of a copy-1 job
in the sequencer (``rcu_stack_memory``) and the same fill as it reaches C1's held copy (``rcu_head_file``), which no
run makes.

Runs at 32 warps
----------------

The unit is built with 24 warps, and sign-off's bench runs that build. ``make bench-32`` runs the same bench on the
RTL with a ``NUM_WARPS`` default of 32, the top of the range (``tb/warps/run.sh 32``). The script copies the RTL files
of ``design.json`` to ``build/bench-32/rtl`` with that default changed, builds the bench with Verilator 5 and the
macro models of ``tb/macros``, and writes the images with ``model/generate.py --warps 32``. The kit's clock gate is
replaced by the model of the scan shift check, because Verilator ignores the timing-check signals that drive the
latch of the kit's model. Every entry of the bench's plusargs in ``design.json`` is run, three at a time, from
``build/bench-32``, so that the testbench reads its images there, and a program added to that list joins the target
without an edit. The target fails when the simulator is missing, when the RTL or the bench does not build, when the
generator refuses a program or an image is missing, and when a run ends in an error or prints no ``BENCH PASS``
line. ``make bench-32-fails`` copies the image of ``branches`` with the PC of one expected group moved by one
(``tests/cases/bench_bad_group.py``) and must see that run fail on the group.

With ``--warps N`` each program is parsed for a unit of N warps in place of its own count (``option warps``, 24 by
default), which N must not be below. The generator adapts the parts of a program that name the last warps of a half,
and it prints every adaptation:

* A launch of a range of warps that ends at the last local warp of a half at the program's count runs to the last
  local warp of that half at N. At 32, ``launch warp=0-11`` launches warps 0 to 15 and ``warp=22-27`` warps 22 to
  31, so a case that runs in every warp of a half, or in every warp from some warp on, still does. Single launches
  and ranges that end elsewhere are kept.
* An injected LAUNCH with threads for a local warp at or beyond half the program's count is sent without threads. At
  32 that warp is an idle warp of the unit, and a LAUNCH with no thread is still malformed. Every other injection is
  kept, and the unit drops it as a result or transfer for an idle warp.

The model then gives the groups, spill words and STATUS of the adapted program.

.. list-table::
   :header-rows: 1

   * - run
     - at 32 warps
   * - ``workload``
     - The ranges that end at warp 11 or 27 are widened, so warps 12 to 15 of each half run the kernel three times
       with 32 threads, and all 32 warps run (96 launches, 8,768 groups).
   * - ``branches``
     - The burst runs in warps 0 to 15, the BSYNC with no point in warps 8 to 15 and the second nested launch of
       half 1 in warps 24 to 31. The timed and early cases are unchanged.
   * - ``spill``
     - The eight-barrier case (warps 9 to 15), the swap case of half 1 (24 to 31), the churn of half 0 (6 to 15),
       the exit case before the BSYNC in both halves and the one after it in half 1 run to the last warp of their
       half. The warps of half 0 with masks of their own after the BSYNC stay warps 0 to 11.
   * - ``warpsync``
     - The case of an outer level of kind BSYNC runs in all 32 warps. The other cases are unchanged.
   * - ``exits``
     - The six-level nesting runs in every warp but warp 9, as written, and the shrinking masks in every warp, now 31
       and 32 warps. The third group of regions whose upper threads exit runs in warps 24 to 31. The shedding of half 0
       stays in warps 0 to 11.
   * - ``pairs``
     - The uniform pass and the pass in which every warp splits its own way run in all 16 warps of each half, and the
       small warps of half 0 in the second pass reach warp 15. The single 15-thread partner of half 1, the cases from
       cycle 4990 on and the blocks shared by two warps are unchanged, with warps 12 to 15 of each half idle.
   * - ``malformed``
     - The case of a warp number at or beyond NUM_WARPS/2 is not applicable at 32, because the four-bit local warp
       number then always names a warp of the unit. The run keeps its other cases. The ``spill_in_`` transfers and
       the operations for local warps 12 to 15 are transfers and results for idle warps, and the LAUNCHes for them
       carry no thread, so the two STATUS reads around each kind, and the read that names warp 29, expect what they
       do at 24 warps.
   * - ``backpressure``
     - Both streams run in all 16 warps of their half, and the second stream of half 0 in warps 0 to 15.
   * - ``core_reset``
     - Half 0 runs in warps 0 to 15. Half 1 stops at warp 26, as written, so that warp 27 stays idle for the
       launches and the transfer offered during the reset, and warps 28 to 31 are idle too.
   * - ``short_resets``
     - Every launch runs in all 16 warps of its half.
   * - ``same_warp``
     - The filler warps are warps 1 to 15 of each half, and ``ready_held`` still applies. Warp 0's cases and the
       later cases are unchanged.
   * - ``worst_latency``
     - The mass reconvergence runs in warps 0 to 15, the second depth-3 launch in warps 6 to 15 and the queued depth-4
       case in all 32 warps, so 16 EXITs of a half queue their top jobs.

The 32-warp bench was run on the RTL of this revision with ``make bench-32 bench-32-fails`` from an empty
``build/bench-32`` and ``-j 3``. It took 34 s, of which the Verilator build took 31 s on three threads. Every run
passed, each in 0.05 to 0.35 s, and the changed image failed ``branches`` at the group of warp 0 that it changed.

.. list-table::
   :header-rows: 1

   * - figure
     - 24 warps (bench-6)
     - 32 warps
   * - ``results_per_cycle``, ``groups_per_cycle`` (workload)
     - 2.0000, 2.0000
     - 1.9998, 2.0000
   * - ``result_to_issue_max`` (workload)
     - 6
     - 7
   * - ``worst_result_to_issue``, ``exit_cascade_latency_depth4`` and ``queued_cascade_latency`` (worst_latency)
     - 6, 15, 16
     - 6, 15, 16

At 32 warps the workload's BMOV_OUTs come from both halves at the rate of the credit loop, and twice a BMOV_OUT
finds fewer than two free spill-out credits and is held in C1 for a cycle, once in each half. This is a wait that the
specification lists (Waits). ``crh_ready`` then falls for one cycle on that half's port, which gives 1.9998, and the
BRA that ends the held BMOV_OUT's path gets its group after seven cycles, within the requirements' eight. At 24 warps
``crh_ready`` does not fall in the workload.

Memory accesses
---------------

The model gives these counts for the workload run (6,536 groups, 8,792 results, 72 ``spill_in_`` transfers and 72
internal tests).

.. list-table::
   :header-rows: 1

   * - file
     - reads
     - writes
     - reads per input
     - writes per input
   * - split stack
     - 172
     - 172
     - 0.019
     - 0.019
   * - reconvergence stack
     - 0
     - 1,998
     - 0.000
     - 0.225
   * - barrier file
     - 72
     - 2,324
     - 0.008
     - 0.262
   * - wait and exit file
     - 0
     - 3,782
     - 0.000
     - 0.427

The workload nests at most four levels, which the top and the three copies hold, so no level is read back from memory
in it. Levels are read back in ``exits``, ``spill``, ``same_warp``, ``warpsync`` and ``worst_latency`` (366, 146, 42, 62
and 261 reads of the reconvergence stack). No operation in any run makes more than one access of its own to the split stack or to the reconvergence
stack. The wait and exit file takes at most two write-backs from one input (an EXIT that reconverges). The highest
rates on the two-port files are 0.33 reads of the barrier file per input in ``backpressure`` and 0.59 writes of the
wait and exit file per input in ``exits``, both below one access per port per cycle.

Scan and implementation checks
------------------------------

The scan shift simulation (``checks/scan_shift/run.sh DB.odb``) writes the netlist of a stitched database, traces
every chain from ``scan_out`` back to ``scan_in`` through the SI pins, and checks that the nine chains hold every
flip-flop exactly once. It then simulates the netlist in Verilator, with cell models read from the kit's Liberty files
and a model of the clock gate, holds ``scan_en`` high, runs both clocks at 10 ns and shifts a pseudo-random pattern of
twice the chain length plus 128 bits into each chain. The pattern must come out after exactly the traced length,
inverted when the length is odd, since every SDFHx1 drives the chain from QN. CI runs it on the globally placed
database and ``make signoff`` on the routed one. It must fail on ``tests/cases/scan_broken_chain.tcl``, which leaves
one flip-flop out of a chain and opens another's scan enable.

The target check (``checks/target_check.py DB.odb``) measures the targets that the sign-off command does not:
utilization, the SLVT share, the insertion delay and skew of each clock at SS, the keep-out, pin sides and order, and
the cell count against the planned size. Its limits are those of the plan's sizes and margins. It must fail every item
on ``tests/cases/target_faults.tcl``, which adds cells, swaps cells to SLVT, draws a cell and a wire into the
keep-out, swaps two pins of a bus and delays one flip-flop's clock.

The swap stage repairs setup on the routed design by threshold-voltage swaps alone, which keep each cell's outline,
pins and wires. Its guard (``flow/swap_guard.tcl``) records every cell's master, outline, pin shapes, place and
connections before the repair and stops the flow on any other change. ``make swap-guard-fails`` runs
``tests/cases/swap_guard_fault.tcl`` on the routed database: a swap of an INVx1 to its SLVT flavour must pass, and a
resize to INVx3 and a move by one site must each stop the guard.

The route stage then repairs hold on the routed design, one corner to a session as sign-off times it, with the
parasitics extracted from the routes read ahead of the constraints. Every endpoint below the hold margin of the
route settings (6 ps) gets a delay cell at its pin, provided that setup stays above its own margin (10 ps) at SS and
at the session's corner, and the changed nets alone are routed again. The slow session runs first and lists the SS
setup slack of every endpoint below 500 ps. The fast session, which loads FF alone, reads that list, counts a
chain's delay at SS as 2.5 times the setup slack that it costs at FF, and an endpoint that is not listed as having
500 ps. A missing list, one written for another database or one that does not parse stops the fast session. The
stage ends with each corner timed again in its own session on the newly extracted parasitics, and its log gives the
worst hold and the endpoints still below the margin.

The ECO revision is built by ``make eco`` from the routed base database and its extracted parasitics, which are
inputs by content like those of every stage. The ECO script reads its own constraints by the base's rules, so a
constraint that matches nothing stops it and the parasitics are read ahead of the SDC. It holds every cell of the
clock network and the nets that they drive, and it stops before routing if any of them has changed. Hold is then
mended by the base's own hold stage, run on the ECO's database with the ECO's constraints, and its delay cells are
named ``eco_hold_``.

The ECO check (``checks/eco_check.py BASE.odb ECO.odb``) counts the added and moved standard cells against the
specification's 4% of the base's standard cells. Taps, fill cells and decaps are left out of both the counts and the
base figure. A cell is added when its name is not in the base, so every delay cell of the ECO's hold stage counts as
added, and the check prints how many of the added cells they are. Resized cells are listed but not counted, since the
limit covers added and moved cells. The check also matches every clock network cell against the base in name, master,
place, orientation and loads, and checks that the issue-group pins lie on the east edge in the base's order. It must
fail every item on ``tests/cases/eco_faults.tcl``, which moves one logic cell in twenty by a site, moves a clock
buffer, swaps two issue-group pins and adds a delay cell beside one logic cell in two hundred. Its count of added
cells must rise by exactly the number of planted delay cells.
