The newest level of an anchor group that popped only with the group
====================================================================

The anchor group of bench-10 pops only as a whole, so where an older level of it still had threads to run, its empty
newest level was read back and popped by an internal test, which the single anchor of fb60b65 (the newest level
alone) did not need. Two cases of ``exits`` showed it. In ``group_side`` threads 0 to 7 wait at b7, b5 and b4 form a
group with threads 8 to 11 and 12 to 15 outside the levels above them, threads 12 to 15 exit, and threads 8 to 11 are
still to run in the split stack when the last EXIT of threads 16 to 31 empties every level above b5. The side mask
still holds threads 8 to 11, so the group stayed, b4 was read as the top and popped by an internal test, and the BSYNC
of threads 8 to 11 at b5 waited while b5 was read after it. In ``group_break`` threads 8 to 11 exit first and threads
12 to 15 break out of b4 and wait at b5, so b5 was read only after b4.

The launches were given limits from fb60b65's figures, 8 and 15 cycles, before the mend, and the run failed on the RTL
of c932467 at 24 warps::

    tb/warps/run.sh 24 exits:
    test=exits             FAIL   0.51 s  error: warp 23: group 23 cycles after its result, more than the launch's 15

With only ``group_side``'s launches it failed with ``error: warp 6: group 10 cycles after its result, more than the
launch's 8``, and the bench's latency trace gives that result as the BSYNC of threads 8 to 11 at b5::

    latency warp 6: accepted 16149, on igh_ 16159, passed 0, latency 10, retire 0, pc 0007865

The head now keeps a second side mask N for the group's newest level alone, 32 flip-flops a warp and 32 in each half's
held copy (602 a warp in all). It takes the single anchor's rules: a level that joins the group or starts one sets N
to its threads outside copy 1, a BREAK on the anchor barrier takes its threads out of N, a word moved onto it is
added, and a BREAK or word moved onto copy 2 while copy 2 is the level above the group adds what it adds to the side
mask. Where the top, the copies and the run pop and the group as a whole cannot, the newest level pops with them when
N AND NOT X is zero, its barrier is in the group's set and valid, and neither the run, the top nor a known copy has
its index. D then falls by one level more, and the older levels are read back as on fb60b65. No cheaper form was
found. The newest level's live threads outside the level above the group are any subset of the warp, they differ from
the side mask's in exactly the cases to be mended, and at the pop every other 32-bit field of the run holds threads of
its own (the run's union holds those of b0 in both cases).

The first 32-warp run on the mended RTL failed in ``group_break``, which then ran beside the other group cases, six
warps of a half collapsing together::

    tb/warps/run.sh 32:
    test=exits             FAIL   0.74 s  error: warp 7: group 16 cycles after its result, more than the launch's 15

The limits are those of a collapse without contention, so ``group_side`` and ``group_break`` now run alone in their
halves, from cycles 16600 and 17000. Alone at cycle 16600, ``group_side`` gave 8 cycles on c932467 with the run's
drawn front end, within its limit, because the figure depends on how soon threads 8 to 11 send their BSYNC. With a
front end of L cycles it is 15 - L on c932467 for each L from 1 to 6 and 8, and 6 on fb60b65 and on the mended RTL,
so both launches now have a front end of 4 cycles, the least of the run's range. The whole ``exits`` run then gives:

.. list-table::
   :header-rows: 1

   * - RTL
     - 24 warps
     - 32 warps
   * - c932467
     - fails, ``error: warp 6: group 11 cycles after its result, more than the launch's 8``, and with that limit
       removed ``error: warp 7: group 23 cycles after its result, more than the launch's 15``
     - fails, the same first error
   * - fb60b65
     - passes, ``group_side_latency`` 6, ``group_break_latency`` 15
     - passes, 6 and 15
   * - d2b6563 (mended)
     - passes, 6 and 15
     - passes, 6 and 15

The figures below are each case's largest result-to-group latency, from the bench with each case's launches alone,
their limits removed and one figure for them, on the RTL of fb60b65, on that of c932467 (the logic of 30fb323) and on
the mended RTL of d2b6563. Every case of ``worst_latency`` and ``exits`` was run this way at 24 and at 32 warps, every
group was checked against the model, and the two counts give the same figures except where both are shown. No figure
is larger on d2b6563 than on either of the others.

.. list-table::
   :header-rows: 1

   * - case
     - fb60b65
     - c932467
     - d2b6563
   * - ``group_side`` (``exits``, limit 8, front end of 4 cycles)
     - 6
     - 11
     - 6
   * - ``group_break`` (``exits``, limit 15, front end of 4 cycles)
     - 15
     - 23
     - 15
   * - ``chain2`` (``worst_latency``)
     - 15
     - 15
     - 15
   * - ``chain3``, ``chain4``, ``chain_low``, ``chain_break``
     - 23
     - 15
     - 15
   * - ``chain_three``
     - 31
     - 15
     - 15
   * - ``spill_newest`` (limit 23)
     - 23
     - 23
     - 23
   * - every other ``deep_collapse_latency`` case (``run4`` to ``run7``, ``run5t``, ``run6x``, ``inner5`` to
       ``inner7``, ``twice6``, ``widen5``, ``leave2``, ``leave5``, ``leave6``, ``spill3``, ``spill5``, ``spill6``,
       ``broke4`` to ``broke6``, ``broke_b0``, ``outer4``, ``outer5``, ``anchor_left``, ``popped3`` to ``popped7``)
     - 15
     - 15
     - 15
   * - ``group_above``, ``group_move`` (``exits``)
     - 15, 15
     - 15, 15
     - 15, 15
   * - ``group_spill``, ``group_spill_outer`` (``exits``)
     - 23, 23
     - 23, 23
     - 23, 23
   * - ``reuse_top``, ``reuse_copy``, ``reuse_run`` (``exits``, below)
     - 13
     - 13
     - 13

The other cases keep their figures on all three: ``reuse1`` 22, ``depth4`` 16 with the queued case, ``empty8`` and
``reopen8`` 6, and in ``exits`` ``anchor_brk`` and ``anchor_above`` 15, ``anchor_mov`` 16, ``anchor_spill`` 13,
``rewrite`` 23 at 24 warps and 24 at 32, ``run_mov`` 23, ``spilled`` and ``twin`` 21, ``wsync`` and ``run_part`` 15,
``breakrun`` 11, ``shadow`` and ``start`` 8, ``run_split`` 7, and 6 for the rest.

The newest level's pop reads no barrier word, so each of its rules was taken out of a copy of the RTL in turn and the
bench run at 24 warps. Each copy fails but the last:

.. list-table::
   :header-rows: 1

   * - rule taken out
     - first error
   * - a BREAK on the anchor barrier takes threads out of N
     - ``exits``: ``error: warp 23: group 23 cycles after its result, more than the launch's 15`` (``group_break``)
   * - a word moved onto the anchor barrier is added to N
     - ``exits``: ``error: ig1 group of warp 17: pc 0x7431, expected pc 0x7430 mask 000000ff`` (``anchor_mov``)
   * - a BREAK on copy 2 above the group adds to N
     - ``exits``: ``error: ig0 group of warp 0: pc 0x7431, expected pc 0x7430 mask 0000f000`` (``anchor_brk``)
   * - a word moved onto copy 2 above the group adds copy 2's mask to N
     - ``exits``: ``error: ig0 group of warp 2: pc 0x7431, expected pc 0x7430 mask 0000f000`` (``anchor_above``)
   * - a level that joins the group sets N
     - ``exits``: ``error: warp 22: group 9 cycles after its result, more than the launch's 8`` (``group_side``)
   * - a level that starts a group sets N
     - ``exits``, ``same_warp`` and ``worst_latency``: unexpected retire groups
   * - the newest level's barrier must be valid
     - ``exits``: ``error: ig0 group of warp 5: pc 0x760f, expected pc 0x760e mask 000000ff`` (``anchor_spill``)
   * - its index not in S, not the top's, not a known copy's
     - ``exits``: ``error: ig0 group of warp 8: pc 0x792a, expected pc 0x7929 mask 000000ff``, and the same in
       warps 22 and 7 (``reuse_run``, ``reuse_top``, ``reuse_copy``)
   * - its barrier in the group's set
     - none

The tests of S, the top and the copies were reached by no case until ``reuse_top``, ``reuse_copy`` and ``reuse_run``
were added to ``exits``. They spill b0, the barrier of a group's only level, and open b0 again in an inner region that
is the top, copy 0 or a level of the run at the last EXIT, so the outer b0 must wait as the top for the word moved in
after it. They pass on fb60b65 and c932467 as well. The test of the set is kept, although no case reaches it: after a
pop has lent the newest level to copy 2, the collapse must pop that copy before it reaches the group, and the copy
holds the anchor barrier, so the test against the known copies fails first. Without it, only a word moved onto the
anchor barrier after the lent level had left the stack could let the rest of the group pop by a stale N.

Sign-off's function checks on the RTL of d2b6563 with the tests of d2a0733 (``make function JOBS=4``)::

    PASS  bench        16 of 16 items passed, 61 s
    PASS  coverage     3 of 3 items passed, 67 s
    PASS  mutants      2 of 2 items passed, 308 s
    lines 100 % (1546 of 1546), branches 100 % (526 of 526); mutants 29 of 30 (96.7%), control logic 20 of 20
    note: survivor 29 (all): rtl/rcu_result_stage.sv:370: bit 2 of 'head_exit_mask[w] & {32{spill_warp_select[w]}}' stuck at 0

Survivor 29 is the lost bit of X in half 1's side-port transfer that the verification plan explains, survivor 28 of
bench-10's draw. The draw holds one mutant of the new logic, the newest level's pop held ready, which ``warpsync``
catches. The bench at 32 warps (``tb/warps/run.sh 32``) passes its twelve runs, and the four-state run (``make
xcheck``), the model's tests (``make model``) and the image check (``make vectors``) pass. The RTL has not been
synthesized or placed, so the cells of the second mask and its timing in C1 are not known. The newest level's pop
waits on the same collapse select as the group's, with its own tests formed from flip-flops beside the group's.
