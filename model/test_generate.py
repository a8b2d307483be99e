import unittest

from generate import build_image, run_program
from program import ProgramError, parse
from rcu_model import ModelError

PROGRAM = """
    option pairing off
    option latency 5 9
    option ready ig1 250
    option seed 77
    option watchdog 5000
    option ready_held
    option bursts
    option latency_limit 8
    at 40 ready spill_out 0
    reset core at=100 length=4 phase=300 busy
    pred half = 0x0000ffff rot repeat
    org 0x120
    start:  bssy b6 join
            bra half other junk=half
            bsync b6
    other:  bmov_out b6
            bmov_in b6 mask=0x00ff00ff late
            bsync b6
    join:   exit all ahead
    launch warp=17 mask=0x00ffff00 pc=start at=3 figure=exit_cascade_latency
    launch warp=17 mask=0x0000000f pc=join at=4 early timed waits eager limit=14 latency=2
    inject cr1 at=9 warp=2 op=11 barrier=1 mask=0x5 next=0x7 target=0x9 status=2
    inject cr1 at=12 retiring warp=1 op=0 mask=0x3 next=0x126 status=2
    ring read addr=status at=20 end expect=status
"""


def section(words, slot):
    return words[slot] >> 32, words[slot] & 0xFFFF_FFFF


class ImageLayout(unittest.TestCase):
    def setUp(self):
        program = parse(PROGRAM)
        self.runs = run_program(program)
        self.words = [int(line, 16) for line in build_image(program, self.runs).split()]

    def test_header(self):
        self.assertEqual(self.words[0], 0x5243_5556_4543_0001)
        self.assertEqual(self.words[1], len(self.words))
        self.assertEqual(self.words[12:16], [0] * 4)

    def test_options(self):
        offset, count = section(self.words, 2)
        options = self.words[offset:offset + count]
        self.assertEqual(options[0], 12)
        self.assertEqual(options[1], 77)
        self.assertEqual(options[2], 9 << 32 | 5)
        self.assertEqual(options[3], 1000 << 32 | 250 << 16 | 1000)
        self.assertEqual(options[4:8], [5000, 24, 0x120, 8])

    def test_launch_and_groups(self):
        offset, count = section(self.words, 3)
        self.assertEqual(count, 2)
        record = self.words[offset:offset + 4]
        self.assertEqual(record[0], 3 << 32 | 1 << 16 | 17)
        self.assertEqual(self.words[offset + 4], 4 << 32 | 14 << 24 | 1 << 12 | 1 << 11 | 1 << 10 | 1 << 9 | 17)
        self.assertEqual(self.words[offset + 5] >> 60, 2)
        self.assertEqual(record[1], 0x120 << 32 | 0x00FF_FF00)
        groups = self.words[record[2] >> 32:(record[2] >> 32) + (record[2] & 0xFFFF_FFFF)]
        # half rotated by 17 is 0xfffe0001: 7 threads take the branch, 9 fall through and run first, and the late
        # restore of b6 with 0x00ff00ff reconverges only threads 16 to 23
        self.assertEqual(groups, [0x120 << 32 | 0x00FF_FF00, 0x122 << 32 | 0x0001_FF00,
                                  0x123 << 32 | 0x00FE_0000, 0x126 << 32 | 0x00FF_0000, 1 << 63])
        spills = self.words[record[3] >> 32:(record[3] >> 32) + (record[3] & 0xFFFF_FFFF)]
        self.assertEqual(spills, [17 << 40 | 6 << 32 | 0x00FF_FF00])

    def test_figure_names(self):
        offset, count = section(self.words, 11)
        self.assertEqual(count, 1)
        text = b"".join(word.to_bytes(8, "big") for word in self.words[offset:offset + 4])
        self.assertEqual(text.rstrip(b"\0"), b"exit_cascade_latency")

    def test_program_words(self):
        offset, count = section(self.words, 4)
        code = self.words[offset:offset + count]
        self.assertEqual(count, 7)
        self.assertEqual(code[0], 3 << 60 | 6 << 56 | 255 << 48 | 255 << 40 | 0x126)
        self.assertEqual(code[1], 2 << 60 | 0 << 48 | 0 << 40 | 0x123)
        self.assertEqual(code[4], 10 << 60 | 6 << 56 | 255 << 48 | 255 << 40 | 3 << 32 | 0x00FF_00FF)
        self.assertEqual(code[6], 8 << 60 | 255 << 48 | 255 << 40 | 1 << 34)

    def test_predicate_tables(self):
        offset, count = section(self.words, 5)
        self.assertEqual(count, 1)
        directory = self.words[offset]
        self.assertEqual(directory >> 62, 3)
        self.assertEqual(directory >> 32 & 0xFF_FFFF, 1)
        self.assertEqual(self.words[directory & 0xFFFF_FFFF], 0x0000_FFFF)

    def test_events_injections_frames(self):
        offset, count = section(self.words, 8)
        self.assertEqual(self.words[offset:offset + 2 * count], [40 << 32, 2 << 32 | 0, 100 << 32 | 1 << 2 | 1, 300 << 32 | 4])
        offset, count = section(self.words, 9)
        self.assertEqual(self.words[offset:offset + 3], [9 << 32 | 2 << 16 | 1, 11 << 60 | 1 << 56 | 2 << 48 | 5,
                                                         9 << 32 | 7])
        self.assertEqual(self.words[offset + 3:offset + 6], [12 << 32 | 1 << 25 | 2 << 16 | 1, 1 << 48 | 3, 0x126])
        offset, count = section(self.words, 10)
        # junk on a partial path and the injection both set malformed, from two warps
        self.assertEqual(self.words[offset:offset + 2], [20 << 32 | 0x0101 << 16, 1 << 32 | 0x8002 << 16 | 0x8007])


class Refusals(unittest.TestCase):
    def test_hang_is_reported(self):
        # the barrier of the point is spilled and never restored
        program = parse("""
            org 0x10
            start: bssy b0 join
                   bmov_out b0
                   bsync b0
            join:  exit all
            launch warp=0 mask=0xffffffff pc=start
        """)
        with self.assertRaisesRegex(ModelError, "hang"):
            run_program(program)

    def test_only_a_launch_waits_for_a_retirement(self):
        program = parse("""
            org 0x10
            start: exit all
            launch warp=3 mask=0x1 pc=start
            inject cr0 at=5 retiring warp=3 op=1 mask=0x1 status=2
        """)
        with self.assertRaisesRegex(ModelError, "retirement"):
            run_program(program)

    def test_warps_beyond_the_unit_are_refused(self):
        program = parse("""
            org 0x10
            start: exit all
            launch warp=12 mask=0x1 pc=start
        """)
        with self.assertRaisesRegex(ModelError, "beyond NUM_WARPS 24"):
            run_program(program)
        program = parse("""
            option warps 26
            org 0x10
            start: exit all
            launch warp=28 mask=0x1 pc=start
            launch warp=29 mask=0x1 pc=start
        """)
        with self.assertRaisesRegex(ModelError, "warp 29 beyond NUM_WARPS 26"):
            run_program(program)
        with self.assertRaisesRegex(ProgramError, "even"):
            parse("option warps 25")

    def test_launch_fields_are_checked(self):
        with self.assertRaisesRegex(ProgramError, "unknown field cascade"):
            parse("org 0x10\nstart: exit all\nlaunch warp=1 mask=0x1 pc=start cascade")
        with self.assertRaisesRegex(ProgramError, "figure name"):
            parse("org 0x10\nstart: exit all\nlaunch warp=1 mask=0x1 pc=start figure=Late")

    def test_ahead_only_on_a_result_that_ends_the_path(self):
        with self.assertRaisesRegex(ProgramError, "ahead on bssy"):
            parse("org 0x10\nstart: bssy b0 join ahead\njoin: exit all")

    def test_results_for_warps_beyond_the_unit_are_dropped(self):
        program = parse("""
            org 0x10
            start: exit all
            launch warp=0 mask=0x1 pc=start
            inject cr0 at=5 warp=12 op=0 mask=0xffffffff next=0x10 status=2
            inject spill_in at=5 warp=28 barrier=1 mask=0x1 status=2
        """)
        run_program(program)
        program.warps = 32
        with self.assertRaisesRegex(ModelError, "applied"):
            run_program(program)

    def test_injection_that_would_apply_is_refused(self):
        program = parse("""
            org 0x10
            start: exit all
            launch warp=3 mask=0x1 pc=start
            inject cr0 at=5 warp=3 op=7 mask=0x1 status=2
        """)
        with self.assertRaisesRegex(ModelError, "applied"):
            run_program(program)


class OtherWarpCount(unittest.TestCase):
    PROGRAM = """
        org 0x10
        start: exit all
        launch warp=4-11 mask=0x1 pc=start
        launch warp=16-20 mask=0x1 pc=start
        launch warp=6-10 mask=0x1 pc=start
        launch warp=11 mask=0x3 pc=start
        inject cr0 at=5 warp=12 op=0 mask=0xffffffff next=0x10 status=2
        inject cr1 at=5 warp=13 op=7 mask=0xffffffff next=0x10 status=2
        inject spill_in at=5 warp=28 barrier=1 mask=0x1 status=2
    """

    def test_ranges_to_the_end_of_a_half_are_widened(self):
        program = parse(self.PROGRAM, warps=32)
        warps = [launch.warp for launch in program.launches]
        self.assertEqual(warps, list(range(4, 16)) + list(range(16, 21)) + list(range(6, 11)) + [11])
        self.assertEqual(len(program.adapted), 2)
        self.assertEqual([launch.warp for launch in parse(self.PROGRAM, warps=26).launches][:9], list(range(4, 13)))

    def test_launch_beyond_the_written_count_loses_its_threads(self):
        program = parse(self.PROGRAM, warps=32)
        self.assertEqual([injection["mask"] for injection in program.injections], [0, 0xFFFF_FFFF, 1])
        runs = run_program(program)
        words = [int(line, 16) for line in build_image(program, runs).split()]
        offset, _ = section(words, 2)
        self.assertEqual(words[offset + 5], 32)

    def test_written_count_is_a_floor(self):
        with self.assertRaisesRegex(ProgramError, "within 28 to 32"):
            parse("option warps 28\n" + self.PROGRAM.replace("4-11", "4-13"), warps=24)
        with self.assertRaisesRegex(ProgramError, "even"):
            parse(self.PROGRAM, warps=31)


if __name__ == "__main__":
    unittest.main()
