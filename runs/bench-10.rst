Outer levels in a row that popped one level at a time
=====================================================

A collapse past the three level copies still read levels back one internal test at a time when several outer levels,
each holding threads outside the level above it, moved past copy 2 one after another. Each of them became the run's
single anchor in place of the one before, so the older ones were forgotten, and a pop that brought the anchor back
into copy 2 cleared its bit. Directed cases were written into ``worst_latency`` before the mend: threads 0 to 7 wait
at b7, the levels of b5 and b4 below it each hold four threads in a branch of their own, and two to four regions over
threads 16 to 31 wait at a WARPSYNC for threads 8 to 15, which exit before threads 16 to 31 do (``chain2`` to
``chain4``, one warp of each half at a time, held to 15 cycles). The run failed on the RTL of fb60b65 at 24 and at 32
warps::

    error: warp 9: group 23 cycles after its result, more than the launch's 15

At k = 3 the WARPSYNC level's pop had brought the anchor (b4) into copy 2 and cleared its bit, and at k = 4 b4 had
replaced b5 as the anchor. Either way b5 was read as the top and popped by an internal test before b7 was read. At
k = 2 b5 was back in copy 2 when the EXIT came and popped with the copies.

The mend keeps an anchor group (aba7de3, with two rules changed in b66df63 and 30fb323): levels that move past copy 2
in a row, each with threads outside the level above it, share one side mask and pop together once it holds no live
thread. A level joins the group only while the side mask holds no waiting thread, so b7, whose threads wait at its
BSYNC, stays below the group and is read as the top once b5 and b4 pop. A pop of one level more than the run holds
lends the group's newest level to copy 2 and keeps the rest. The head gains an 8-bit set of the group's barriers, 8
flip-flops a warp and 8 in each half's held copy. The first form ended a group of two levels on any BREAK or BMOV in
onto one of them: ``chain_break`` (threads 12 to 15 break out of b4 before they exit) then gave 31 cycles, and a BREAK
now adds its threads to the side mask; a BMOV in now leaves the newest level alone in the group (``group_spill``, 31
cycles on aba7de3, 23 now and on fb60b65).

The figures are each case's largest result-to-group latency, from the bench with each case's launches alone and their
limits removed, on the RTL of fb60b65 and on that of 7bb4a9d, whose logic is that of 30fb323. Every other
``deep_collapse_latency`` case (``run4`` to ``run7``, ``run6x``, ``inner5``, ``inner6``, ``inner7``, ``leave2``,
``leave5``, ``leave6``, ``spill3``, ``spill5``, ``spill6``, ``twice6``, ``widen5``, ``broke4`` to ``broke6``,
``broke_b0``, ``outer4``, ``outer5``, ``anchor_left``, ``popped3`` to ``popped7``) gives 15 on both, at 24 and at 32
warps, ``empty8`` and ``reopen8`` give 6 and ``run5t`` alone 15.

.. list-table::
   :header-rows: 1

   * - case (``worst_latency``)
     - fb60b65, 24 and 32 warps
     - 7bb4a9d, 24 and 32 warps
   * - ``chain2``: two regions above b4
     - 15, 15
     - 15, 15
   * - ``chain3``: three regions
     - 23, 23
     - 15, 15
   * - ``chain4``: four regions, so that b0 joins the run
     - 23, 23
     - 15, 15
   * - ``chain_low``: ``chain4`` with the branches in b4 and b3
     - 23, 23
     - 15, 15
   * - ``chain_break``: ``chain4`` with threads 12 to 15 breaking out of b4 before they exit
     - 23, 23
     - 15, 15
   * - ``spill_newest``: b7's word moved out and back in while b5 and b7 form a group (limit 23)
     - 23, 23
     - 23, 23
   * - ``chain_three``: b5, b4 and b3 in a row, the pop of the WARPSYNC level lends b3 to copy 2
     - 31, 31
     - 15, 15

The group pops levels that the head has not read, so the cases in ``exits`` check that it does not pop while one of
its levels holds a live thread. Each was run with one rule removed by hand from a copy of the RTL, and failed against
the model: ``group_side`` (threads outside the older level still to run) with the side mask's test left off the pop
of a group of more than one level (``error: ig1 group of warp 22: pc 0x7848, expected pc 0x7847 mask 00000f00`` with
its launches alone; in the whole run ``outside``, an older case in which b0 and b1 form such a group, fails first),
``group_break`` (threads break out of the newer level and wait at the older one) with a larger group taking the
BREAK's threads out of the side mask as a group of one does (``error: ig1 group of warp 23: pc 0x7848, expected pc
0x7847 mask 0000f000``), ``group_above`` (threads break out of every level above the older one once a pop has lent
the newer one to copy 2) with the BREAK on the lent copy left out of the side mask (``error: ig0 group of warp 8: pc
0x7834, expected pc 0x7833 mask 000f0000``), and ``group_move`` (a word without those threads moved into the lent copy
before the sequencer has read it) with the copy's mask added in place of ending the group (``error: ig1 group of warp
25: pc 0x7848, expected pc 0x7847 mask 000f0000``). The cases pass on fb60b65, which keeps no group.

The group pops only as a whole, so where one of its levels keeps a live thread its empty newer levels are read back,
which the single anchor of fb60b65, the newest level alone, did not always need. These cases of ``exits`` carry no
limit, and their largest latencies are:

.. list-table::
   :header-rows: 1

   * - case (``exits``), 24 warps
     - fb60b65
     - 7bb4a9d
   * - ``group_side``: threads outside b5 still to run when the others exit
     - 6
     - 10
   * - ``group_break``: threads break out of b4 and wait at b5
     - 15
     - 23
   * - ``group_above``, ``group_move``
     - 15, 15
     - 15, 15
   * - ``group_spill``, ``group_spill_outer``
     - 23, 23
     - 23, 23

A second side mask for the newest level alone, 32 flip-flops a warp, would let the newest level pop by itself in the
first two, and was left out for its area.

Random programs of nested regions, side branches that exit, wait, break out or spill, WARPSYNC levels and BREAKs,
each run in all 24 warps, were also checked against the model at 24 warps, with a copy of the RTL that counted the
group's events. On the rules of 30fb323, 161 programs gave 450 pops of two-level groups, 4,822 pops of groups of one,
7,200 joins, 2,880 lends, 432 BREAKs and 1,848 BMOV in onto a larger group, and 147 programs on aba7de3's rules gave
336 pops of two-level groups. No group differed from the model. No program formed a group of three levels, and the
programs are not kept in ``tests/cases``.

Sign-off's function checks on the RTL of 7bb4a9d with every case above (``make function JOBS=4``)::

    PASS  bench        16 of 16 items passed, 53 s
    PASS  coverage     3 of 3 items passed, 58 s
    PASS  mutants      2 of 2 items passed, 281 s
    lines 100 % (1529 of 1529), branches 100 % (521 of 521); mutants 29 of 30 (96.7%), control logic 20 of 20
    note: survivor 28 (all): rtl/rcu_result_stage.sv:370: bit 2 of 'head_exit_mask[w] & {32{spill_warp_select[w]}}' stuck at 0

Survivor 28 is the lost bit of X in half 1's side-port transfer that the verification plan explains. Two draws on
the way left a survivor in the new logic, and each got a case. The first, on aba7de3, left bit 0 of the count of b2
and b3 in the group's set stuck at 0 in half 0, since no case had a group with one of those barriers; ``chain_low``
has b4 and b3 in its group and kills it, since the group's pop then reads its older level back with its barrier made
invalid and the run ends at the watchdog. The draw on 30fb323 left bit 7 stuck at 0 in the set that a BMOV in onto a
larger group leaves, which empties the set when the newest level is on b7; ``spill_newest`` kills it (31 cycles
against its limit of 23).
The bench at 32 warps (``tb/warps/run.sh 32``) passes its twelve runs, ``make bench-32-fails`` and ``make
xcheck-fails`` fail as they must, and the four-state run (``make xcheck``), the model's tests (``make model``) and the
image check (``make vectors``) pass. The RTL has not been synthesized or placed, so the anchor set's cells and its
timing in C1 are not known.
