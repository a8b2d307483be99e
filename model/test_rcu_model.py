import unittest

from frontend import RETIRE, run_launch
from program import Launch, parse
from rcu_model import (
    BMOV_IN, BMOV_OUT, BRA, BREAK, BSSY, BSYNC, ERROR_BARRIER, ERROR_MALFORMED, ERROR_OVERFLOW, EXIT,
    FULL, INTERNAL, LAUNCH, WARPSYNC, YIELD, Result, Warp,
)


def launched(mask, pc=0x10):
    warp = Warp(0)
    warp.apply(Result(LAUNCH, mask=mask, next_pc=pc))
    return warp


def head(warp):
    paths = list(reversed(warp.split)) + list(reversed(warp.split_memory))
    return [(path.pc, path.mask) for path in paths]


def run(text, mask=FULL, warp=0):
    program = parse(text)
    return run_launch(program, Launch(warp, mask, program.labels["start"], 0, False))


class NestedDivergenceWithSpill(unittest.TestCase):
    """Control Flow Management in Modern GPUs, section VI-A: B0 spilled around an inner region that reuses it."""

    PROGRAM = """
        pred upper = 0b1100
        pred third = 0b0100
        org 0x40
        start:  bssy b0 f_join
                bmov_out b0
                bra upper b
                nop                 # threads 0 and 1
                jmp f
        b:      bssy b0 e_join
                bra third c
                jmp e               # thread 3 (block D)
        c:      nop                 # thread 2
        e:      bsync b0
        e_join: nop
        f:      bmov_in b0 {late}
                bsync b0
        f_join: exit all
    """

    def check(self, late):
        result = run(self.PROGRAM.format(late="late" if late else ""), mask=0xF)
        self.assertEqual(result.groups, [
            (0x40, 0xF),
            (0x45, 0xC),       # majority tie, taken first
            (0x48, 0x4),       # thread 2 at C
            (0x47, 0x8),       # thread 3 at D
            (0x4A, 0xC),       # reconverged at E with B0 = 1100
            (0x43, 0x3),       # threads 0 and 1
            (0x4D, 0xF),       # all four at F, only after both paths arrive
            RETIRE,
        ])
        self.assertEqual(result.spills, [(0, 0, 0xF)])
        self.assertEqual(result.transfers, 2)
        self.assertEqual(result.errors, 0)

    def test_spill_in_before_bsync(self):
        self.check(late=False)

    def test_bsync_before_spill_in(self):
        self.check(late=True)

    def test_stale_pending_does_not_reconverge(self):
        # after E the point at F becomes the top while B0 is spilled, so its masks stay empty until BMOV in
        warp = launched(0xF)
        warp.apply(Result(BSSY, barrier=0, target_pc=0x50))
        warp.apply(Result(BMOV_OUT, barrier=0))
        warp.apply(Result(BRA, mask=0xC, target_pc=0x20, next_pc=0x11))
        warp.apply(Result(BSSY, barrier=0, target_pc=0x30))
        warp.apply(Result(BRA, mask=0x4, target_pc=0x21, next_pc=0x22))
        warp.apply(Result(BSYNC, barrier=0, next_pc=0x2F))
        warp.apply(Result(BSYNC, barrier=0, next_pc=0x2F))
        self.assertEqual(head(warp), [(0x30, 0xC), (0x11, 0x3)])
        self.assertEqual((warp.recon_mask, warp.pending), (0, 0))
        self.assertFalse(warp.barrier_valid[0])
        warp.apply(Result(BMOV_IN, barrier=0, mask=0xF))
        self.assertEqual((warp.recon_mask, warp.pending), (0xF, 0xF))
        warp.apply(Result(BSYNC, barrier=0, next_pc=0x40))
        self.assertEqual(head(warp), [(0x11, 0x3)])
        self.assertEqual(warp.pending, 0x3)


class EarlyReconvergence(unittest.TestCase):
    """Control Flow Management in Modern GPUs, section VI-B: thread 0 breaks out of the early point B."""

    PROGRAM = """
        pred to_c = 0b0011
        pred stays = 0b0010
        org 0x80
        start:  bssy b1 d_join
                bssy b0 b_join
                bra to_c c
                jmp b               # threads 2 and 3
        c:      break b0 not_stay
                bra stays b         # thread 1 to B, thread 0 falls to D
                jmp d
        b:      bsync b0
        b_join: jmp d
        d:      bsync b1
        d_join: exit all
        pred not_stay = 0b0001
    """

    def test_sequence(self):
        result = run(self.PROGRAM, mask=0xF)
        self.assertEqual(result.groups, [
            (0x80, 0xF),
            (0x84, 0x3),       # tie, taken first
            (0x87, 0x2),       # thread 1 at B
            (0x86, 0x1),       # thread 0 at D, arrives at the outer point early
            (0x83, 0xC),       # threads 2 and 3
            (0x88, 0xE),       # reconverged at B without thread 0
            (0x8A, 0xF),       # everyone at D
            RETIRE,
        ])

    def test_break_edits_top_masks(self):
        warp = launched(0xF)
        warp.apply(Result(BSSY, barrier=1, target_pc=0x90))
        warp.apply(Result(BSSY, barrier=0, target_pc=0x88))
        warp.apply(Result(BRA, mask=0x3, target_pc=0x84, next_pc=0x83))
        warp.apply(Result(BREAK, barrier=0, mask=0x1))
        self.assertEqual(warp.barrier_word[0], 0xE)
        self.assertEqual((warp.recon_mask, warp.pending), (0xE, 0xE))


class SpinLock(unittest.TestCase):
    """Control Flow Management in Modern GPUs, section VI-C: a spin lock in which YIELD lets the holder run."""

    PROGRAM = """
        pred waiting = 0b0111 0b0011 0b0001 0
        org 0xC0
        start:  bssy b0 join
        loop:   bra waiting spin    # the thread that took the lock falls through
                nop                 # critical section and release
                bsync b0
        spin:   yield
                jmp loop
        join:   exit all
    """

    def test_one_holder_at_a_time(self):
        result = run(self.PROGRAM, mask=0xF)
        self.assertEqual(result.groups, [
            (0xC0, 0xF),
            (0xC4, 0x7),       # the three waiters go first (majority)
            (0xC2, 0x8),       # YIELD swaps to the holder, thread 3
            (0xC5, 0x7),       # waiters resume after YIELD
            (0xC4, 0x3),
            (0xC2, 0x4),
            (0xC5, 0x3),
            (0xC4, 0x1),
            (0xC2, 0x2),
            (0xC5, 0x1),
            (0xC2, 0x1),       # last thread takes the lock with no divergence
            (0xC6, 0xF),
            RETIRE,
        ])

    def test_no_swap_outside_reconvergence_mask(self):
        warp = launched(0x7)
        warp.apply(Result(BRA, mask=0x4, target_pc=0x20, next_pc=0x11))
        warp.apply(Result(BSSY, barrier=0, target_pc=0x30))
        warp.apply(Result(BRA, mask=0x2, target_pc=0x40, next_pc=0x12))
        self.assertEqual(head(warp), [(0x40, 0x2), (0x12, 0x1), (0x20, 0x4)])
        warp.apply(Result(BSSY, barrier=1, target_pc=0x50))
        warp.apply(Result(YIELD, next_pc=0x41))
        self.assertEqual(head(warp)[0], (0x41, 0x2))


class ReviewCases(unittest.TestCase):
    def test_if_else_reconverged_mask(self):
        warp = launched(0x00FF_FFFF)
        warp.apply(Result(BSSY, barrier=2, target_pc=0x30))
        warp.apply(Result(BRA, mask=0x0000_0F0F, target_pc=0x20, next_pc=0x11))
        self.assertEqual(head(warp), [(0x11, 0x00FF_F0F0), (0x20, 0x0000_0F0F)])
        warp.apply(Result(BSYNC, barrier=2, next_pc=0x12))
        warp.apply(Result(BSYNC, barrier=2, next_pc=0x21))
        self.assertEqual(head(warp), [(0x30, 0x00FF_FFFF)])
        self.assertEqual(warp.wait, 0)

    def test_levels_read_in_the_background(self):
        warp = launched(FULL)
        for level in range(5):
            warp.apply(Result(BSSY, barrier=level, target_pc=0x40 + level))
        self.assertEqual((len(warp.recon_memory), warp.copies), (4, 3))
        steps = warp.apply(Result(BSYNC, barrier=4, next_pc=0x12))
        # the top pops to the first copy, and the sequencer reads one level to refill the copies
        access = steps[-1].access
        self.assertEqual((access.reads["recon"], access.reads["barrier"], access.reads["waitexit"]), (1, 1, 1))
        self.assertEqual(access.background["recon"], 1)
        self.assertEqual(access.writes["waitexit"], 1)
        self.assertEqual((warp.recon[0].pc, warp.recon_mask, warp.copies), (0x43, FULL, 3))

    def test_pop_past_the_copies_reads_the_top(self):
        warp = launched(FULL)
        warp.apply(Result(BSSY, barrier=1, target_pc=0x41))
        warp.apply(Result(BRA, mask=0x0000_FFFF, target_pc=0x20, next_pc=0x11))
        warp.apply(Result(BSYNC, barrier=1, next_pc=0x21))
        for level in range(2, 6):
            warp.apply(Result(BSSY, barrier=level, target_pc=0x40 + level))
        # b5 to b2 empty at once, b1 lies beyond the three copies and is read from memory as the top, and its
        # test then reconverges the waiting threads
        steps = warp.apply(Result(EXIT, mask=0xFFFF_0000, next_pc=0x12))
        self.assertEqual((steps[0].op, steps[-1].op), (EXIT, INTERNAL))
        self.assertEqual(head(warp), [(0x41, 0x0000_FFFF)])
        self.assertEqual(sum(step.access.reads["waitexit"] for step in steps), 2)

    def test_warpsync_full_mask_on_converged_warp(self):
        warp = launched(FULL)
        warp.apply(Result(WARPSYNC, barrier=3, mask=FULL, next_pc=0x11))
        self.assertEqual(head(warp), [(0x11, FULL)])
        self.assertEqual(warp.recon, [])

    def test_warpsync_full_mask_after_early_exit(self):
        warp = launched(FULL)
        warp.apply(Result(EXIT, mask=0xFFF0_0000, next_pc=0x11))
        warp.apply(Result(WARPSYNC, barrier=3, mask=FULL, next_pc=0x12))
        self.assertEqual(head(warp), [(0x12, 0x000F_FFFF)])

    def test_warpsync_with_exit_of_the_other_path(self):
        warp = launched(FULL)
        warp.apply(Result(BRA, mask=0xFFFF_0000, target_pc=0x20, next_pc=0x11))
        warp.apply(Result(WARPSYNC, barrier=3, mask=FULL, next_pc=0x21))
        self.assertEqual(warp.pending, 0x0000_FFFF)
        warp.apply(Result(EXIT, mask=0x0000_FFFF, next_pc=0x12))
        self.assertEqual(head(warp), [(0x21, 0xFFFF_0000)])

    def test_bssy_needs_no_read(self):
        warp = launched(FULL)
        steps = warp.apply(Result(BSSY, barrier=0, target_pc=0x30))
        self.assertEqual(sum(steps[0].access.reads.values()), 0)
        self.assertEqual((warp.recon_mask, warp.pending), (FULL, FULL))

    def test_spill_words_in_order(self):
        warp = launched(0xFF)
        words = []
        for barrier in range(4):
            warp.apply(Result(BSSY, barrier=barrier, target_pc=0x30 + barrier))
            warp.apply(Result(BREAK, barrier=barrier, mask=1 << barrier))
            words.append(warp.apply(Result(BMOV_OUT, barrier=barrier))[0].output)
        self.assertEqual(words, [0xFE, 0xFD, 0xFB, 0xF7])

    def test_every_thread_exits_in_nested_regions(self):
        warp = launched(FULL)
        warp.apply(Result(BSSY, barrier=0, target_pc=0x40))
        warp.apply(Result(BSSY, barrier=1, target_pc=0x30))
        warp.apply(Result(BRA, mask=0x0000_FFFF, target_pc=0x20, next_pc=0x11))
        warp.apply(Result(EXIT, mask=0x0000_FFFF, next_pc=0x21))
        self.assertEqual(warp.state, "active")
        steps = warp.apply(Result(EXIT, mask=0xFFFF_0000, next_pc=0x12))
        self.assertEqual(len(steps), 1)
        self.assertEqual((warp.split, warp.recon, warp.recon_memory), ([], [], []))
        self.assertEqual(warp.state, "retiring")
        warp.apply(Result(LAUNCH, mask=0xF, next_pc=0x80))
        self.assertEqual(head(warp), [(0x80, 0xF)])
        self.assertEqual(warp.exited, 0xFFFF_FFF0)

    def test_launch_half_then_warpsync_full(self):
        warp = launched(0x0000_FFFF)
        warp.apply(Result(WARPSYNC, barrier=0, mask=FULL, next_pc=0x11))
        self.assertEqual(head(warp), [(0x11, 0x0000_FFFF)])

    def test_warpsync_barrier_not_disturbed_by_bssy(self):
        warp = launched(FULL)
        warp.apply(Result(BRA, mask=0xFFFF_0000, target_pc=0x20, next_pc=0x11))
        warp.apply(Result(WARPSYNC, barrier=5, mask=FULL, next_pc=0x50))
        warp.apply(Result(BSSY, barrier=1, target_pc=0x13))
        warp.apply(Result(BSYNC, barrier=1, next_pc=0x12))
        self.assertEqual(head(warp), [(0x13, 0x0000_FFFF)])
        self.assertEqual(warp.pending, 0x0000_FFFF)
        warp.apply(Result(WARPSYNC, barrier=5, mask=FULL, next_pc=0x50))
        self.assertEqual(head(warp), [(0x50, FULL)])

    def test_break_empties_pending_then_divergent_branch(self):
        warp = launched(FULL)
        warp.apply(Result(BSSY, barrier=0, target_pc=0x40))
        warp.apply(Result(BRA, mask=0xFF00_0000, target_pc=0x20, next_pc=0x11))
        warp.apply(Result(BSYNC, barrier=0, next_pc=0x12))
        warp.apply(Result(BREAK, barrier=0, mask=0xFF00_0000))
        self.assertEqual(head(warp), [(0x20, 0xFF00_0000), (0x40, 0x00FF_FFFF)])
        warp.apply(Result(BRA, mask=0x0F00_0000, target_pc=0x30, next_pc=0x21))
        self.assertEqual(head(warp), [(0x30, 0x0F00_0000), (0x21, 0xF000_0000), (0x40, 0x00FF_FFFF)])

    def test_exit_cascade_reloads_outer_level(self):
        warp = launched(FULL)
        warp.apply(Result(BSSY, barrier=0, target_pc=0x40))
        warp.apply(Result(BRA, mask=0xFFFF_0000, target_pc=0x20, next_pc=0x11))
        warp.apply(Result(BSYNC, barrier=0, next_pc=0x12))
        warp.apply(Result(BSSY, barrier=1, target_pc=0x30))
        warp.apply(Result(BRA, mask=0x0000_FF00, target_pc=0x24, next_pc=0x21))
        warp.apply(Result(EXIT, mask=FULL, next_pc=0x25))
        self.assertEqual(warp.pending, 0x0000_00FF)
        steps = warp.apply(Result(EXIT, mask=FULL, next_pc=0x22))
        self.assertEqual(len(steps), 2)
        self.assertEqual(head(warp), [(0x40, 0xFFFF_0000)])

    def test_first_subset_with_no_other_path(self):
        # threads 0 to 15 break out of b0 and arrive at it anyway, so they wait with no point to release them.
        # the WARPSYNC leaves them out of its point, which then completes with the running path alone
        warp = launched(FULL)
        warp.apply(Result(BSSY, barrier=0, target_pc=0x40))
        warp.apply(Result(BRA, mask=0x0000_FFFF, target_pc=0x20, next_pc=0x11))
        warp.apply(Result(BREAK, barrier=0, mask=0x0000_FFFF))
        warp.apply(Result(BSYNC, barrier=0, next_pc=0x21))
        warp.apply(Result(BSYNC, barrier=0, next_pc=0x12))
        self.assertEqual(head(warp), [(0x40, 0xFFFF_0000)])
        self.assertEqual((warp.recon, warp.wait), ([], 0x0000_FFFF))
        warp.apply(Result(WARPSYNC, barrier=1, mask=FULL, next_pc=0x41))
        self.assertEqual((head(warp), warp.state, warp.recon), ([(0x41, 0xFFFF_0000)], "active", []))
        self.assertEqual(warp.wait, 0x0000_FFFF)


class Errors(unittest.TestCase):
    def test_reconvergence_overflow_drops_the_old_top(self):
        warp = launched(FULL)
        for level in range(34):
            warp.apply(Result(BSSY, barrier=level % 8, target_pc=0x100 + level))
        self.assertEqual(len(warp.recon_memory), 32)
        self.assertTrue(warp.errors & ERROR_OVERFLOW)
        self.assertTrue(warp.errors & ERROR_BARRIER)
        self.assertEqual(warp.recon_memory[-1].pc, 0x100 + 31)
        self.assertEqual(warp.recon[0].pc, 0x100 + 33)

    def test_bits_outside_the_path_are_ignored(self):
        warp = launched(0x0000_00FF)
        warp.apply(Result(BRA, mask=0xFF00_000F, target_pc=0x20, next_pc=0x11))
        self.assertEqual(head(warp), [(0x20, 0x0F), (0x11, 0xF0)])
        self.assertEqual(warp.errors, ERROR_MALFORMED)

    def test_thirty_two_paths_fill_the_split_memory(self):
        warp = launched(FULL)
        for thread in range(31):
            warp.apply(Result(BRA, mask=1 << thread, target_pc=0x20 + thread, next_pc=0x11))
        self.assertEqual(len(warp.split) + len(warp.split_memory), 32)
        self.assertEqual(warp.errors, 0)


if __name__ == "__main__":
    unittest.main()
