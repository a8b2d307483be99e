from dataclasses import dataclass, field

FULL = 0xFFFF_FFFF
MEMORY_DEPTH = 32
HEAD_LEVELS = 3

LAUNCH, BRA, BSSY, BSYNC, WARPSYNC, BREAK, YIELD, EXIT, BMOV_OUT = range(9)
BMOV_IN = 16
INTERNAL = 17

KIND_BSYNC = 0
KIND_WARPSYNC = 1

ERROR_OVERFLOW = 1
ERROR_MALFORMED = 2
ERROR_BARRIER = 4

FILES = ("split", "recon", "barrier", "waitexit")


def popcount(mask):
    return bin(mask & FULL).count("1")


@dataclass
class Path:
    pc: int
    mask: int


@dataclass
class Point:
    pc: int
    barrier: int
    kind: int


@dataclass
class Result:
    op: int
    barrier: int = 0
    mask: int = 0
    next_pc: int = 0
    target_pc: int = 0


@dataclass
class Access:
    reads: dict = field(default_factory=lambda: dict.fromkeys(FILES, 0))
    writes: dict = field(default_factory=lambda: dict.fromkeys(FILES, 0))
    # reads of the sequencer, made in the background and not by the operation's own C2 commands
    background: dict = field(default_factory=lambda: dict.fromkeys(FILES, 0))

    def add(self, other):
        for name in FILES:
            self.reads[name] += other.reads[name]
            self.writes[name] += other.writes[name]
            self.background[name] += other.background[name]

    def load_level(self, top):
        # header, barrier word and exit row; a top that is read from memory also needs the wait row
        for name in ("recon", "barrier", "waitexit"):
            self.reads[name] += 1
            self.background[name] += 1
        if top:
            self.reads["waitexit"] += 1
            self.background["waitexit"] += 1


class ModelError(Exception):
    pass


class Warp:
    def __init__(self, number):
        self.number = number
        self.state = "idle"
        self.errors = 0
        self._clear()

    def _clear(self):
        self.split = []
        self.split_memory = []
        self.recon = []
        self.recon_memory = []
        self.barrier_word = [0] * 8
        self.barrier_valid = [False] * 8
        self.barrier_written = [False] * 8
        self.wait = 0
        self.exited = 0
        self.recon_mask = 0
        self.pending = 0
        self.refill = False
        # levels below the reconvergence top that the head holds copies of
        self.copies = 0

    # split stack, head holds the top two entries

    @property
    def top(self):
        return self.split[-1] if self.split else None

    @property
    def second(self):
        return self.split[-2] if len(self.split) > 1 else None

    def _split_push_top(self, path):
        if len(self.split) == 2:
            self._split_to_memory(self.split.pop(0))
        self.split.append(path)

    def _split_push_below_top(self, path):
        if not self.split:
            self.split.append(path)
            return
        if len(self.split) == 2:
            self._split_to_memory(self.split.pop(0))
        self.split.insert(0, path)

    def _split_to_memory(self, path):
        if len(self.split_memory) == MEMORY_DEPTH:
            self.errors |= ERROR_OVERFLOW
            return
        self.split_memory.append(path)
        self._split_delta += 1

    def _split_pop(self):
        self.split.pop()
        if self.split_memory and len(self.split) == 1:
            self.split.insert(0, self.split_memory.pop())
            self._split_delta -= 1

    # reconvergence stack, head holds the top entry

    def _recon_push(self, point, mask, pending):
        if self.recon:
            if len(self.recon_memory) == MEMORY_DEPTH:
                self.errors |= ERROR_OVERFLOW
            else:
                self.recon_memory.append(self.recon[0])
                self.access.writes["recon"] += 1
                self.copies = min(self.copies + 1, HEAD_LEVELS)
        self.recon = [point]
        self.recon_mask = mask
        self.pending = pending

    def _recon_pop(self):
        self.recon = []
        self.recon_mask = 0
        self.pending = 0
        if self.recon_memory:
            self.recon = [self.recon_memory.pop()]
            if self.copies:
                self.copies -= 1
            else:
                self.access.load_level(top=True)
            self.refill = True
            self._load_masks()

    def _load_masks(self):
        # a level that becomes the top takes its barrier mask less X, or nothing while its barrier is invalid
        point = self.recon[0]
        if self.barrier_valid[point.barrier]:
            self.recon_mask = self.barrier_word[point.barrier] & ~self.exited & FULL
        else:
            self.recon_mask = 0
        self.pending = self.recon_mask & ~self.wait & FULL

    def _refill_copies(self):
        # the sequencer brings the copies back to the levels below the top, between operations
        target = min(HEAD_LEVELS, len(self.recon_memory))
        for _ in range(target - self.copies):
            self.access.load_level(top=False)
        self.copies = max(self.copies, target)

    # two-port files

    # a set and a clear of one row in one operation go out as one bit-masked write
    def _write_wait(self, mask, value):
        self.wait = (self.wait | mask) if value else (self.wait & ~mask & FULL)
        self._rows_written.add("wait")

    def _write_exit(self, mask):
        self.exited |= mask
        self._rows_written.add("exit")

    def _write_barrier(self, barrier, word):
        self.barrier_word[barrier] = word & FULL
        self.barrier_written[barrier] = True
        self.access.writes["barrier"] += 1

    # reconvergence test

    def _reconvergence_test(self, path_ended):
        if not self.recon:
            return
        point = self.recon[0]
        if not self.barrier_valid[point.barrier] or self.pending:
            return
        reconverged = Path(point.pc, self.recon_mask)
        if reconverged.mask:
            self._write_wait(reconverged.mask, 0)
        self.barrier_valid[point.barrier] = False
        self._recon_pop()
        if not reconverged.mask:
            return
        if path_ended:
            self._split_push_top(reconverged)
        else:
            self._split_push_below_top(reconverged)

    # operations

    def apply(self, result):
        """Apply one control result (or spill_in_ transfer), then every internal test that it causes."""
        steps = [self._operation(result)]
        while self.refill:
            self.refill = False
            point = self.recon[0]
            if self.barrier_valid[point.barrier] and not self.pending:
                steps.append(self._operation(Result(INTERNAL)))
        self.access = steps[-1].access
        self._refill_copies()
        return steps

    def _operation(self, result):
        self.access = Access()
        self._split_delta = 0
        self._rows_written = set()
        handler = {
            LAUNCH: self._launch, BRA: self._bra, BSSY: self._bssy, BSYNC: self._bsync,
            WARPSYNC: self._warpsync, BREAK: self._break, YIELD: self._yield, EXIT: self._exit,
            BMOV_OUT: self._bmov_out, BMOV_IN: self._bmov_in, INTERNAL: self._internal,
        }[result.op]
        if result.op not in (LAUNCH, BMOV_IN) and self.state != "active":
            raise ModelError(f"warp {self.number}: operation {result.op} while {self.state}")
        if result.op in (BRA, BREAK, EXIT) and result.mask & ~self.top.mask & FULL:
            self.errors |= ERROR_MALFORMED
        output = handler(result)

        self.access.writes["waitexit"] = len(self._rows_written)

        # a pop and a push in one operation leave the memory as it was
        if self._split_delta > 0:
            self.access.writes["split"] += 1
        elif self._split_delta < 0:
            self.access.reads["split"] += 1

        if self.state == "active" and not self.split and not self.recon:
            self.state = "retiring"
        return Step(result.op, self.access, output)

    def _launch(self, result):
        if self.state == "active" or not result.mask & FULL:
            raise ModelError(f"warp {self.number}: launch refused")
        self._clear()
        self.split = [Path(result.next_pc, result.mask & FULL)]
        self._write_exit(~result.mask & FULL)
        self._write_wait(FULL, 0)
        self.state = "active"

    def _bra(self, result):
        top = self.top
        taken = result.mask & top.mask
        if taken == top.mask:
            top.pc = result.target_pc
        elif not taken:
            top.pc = result.next_pc
        else:
            other = Path(result.next_pc, top.mask & ~taken & FULL)
            taken_path = Path(result.target_pc, taken)
            if popcount(taken) >= popcount(other.mask):
                first, second = taken_path, other
            else:
                first, second = other, taken_path
            self.split.pop()
            self._split_push_top(second)
            self._split_push_top(first)
        self._reconvergence_test(path_ended=True)

    def _bssy(self, result):
        mask = self.top.mask
        if self.barrier_valid[result.barrier]:
            self.errors |= ERROR_BARRIER
        self._write_barrier(result.barrier, mask)
        self.barrier_valid[result.barrier] = True
        self._recon_push(Point(result.target_pc, result.barrier, KIND_BSYNC), mask, mask)

    def _arrive(self):
        mask = self.top.mask
        self._write_wait(mask, 1)
        self.pending &= ~mask & FULL
        self._split_pop()
        self._reconvergence_test(path_ended=True)

    def _bsync(self, result):
        if not self.recon:
            self.top.pc = result.next_pc
            return
        self._arrive()

    def _warpsync(self, result):
        top = self.top
        mask = result.mask & FULL
        if top.mask & ~mask & FULL:
            self.errors |= ERROR_MALFORMED
            mask |= top.mask
        live = mask & ~self.exited & FULL
        if not live & ~top.mask & FULL:
            top.pc = result.next_pc
            self._reconvergence_test(path_ended=True)
            return
        point = self.recon[0] if self.recon else None
        if point and point.kind == KIND_WARPSYNC and point.barrier == result.barrier:
            self._arrive()
            return
        if self.barrier_valid[result.barrier]:
            self.errors |= ERROR_BARRIER
        # threads that already wait at an outer point (a fault of the program) are left out of the new point
        recon_mask = live & ~self.wait & FULL
        self._write_barrier(result.barrier, recon_mask)
        self.barrier_valid[result.barrier] = True
        self._recon_push(Point(result.next_pc, result.barrier, KIND_WARPSYNC), recon_mask, recon_mask & ~top.mask & FULL)
        self._write_wait(top.mask, 1)
        self._split_pop()
        self._reconvergence_test(path_ended=True)

    def _break(self, result):
        mask = result.mask & self.top.mask
        if not self.barrier_written[result.barrier]:
            raise ModelError(f"warp {self.number}: BREAK on b{result.barrier}, which holds no word since launch")
        self._write_barrier(result.barrier, self.barrier_word[result.barrier] & ~mask)
        if self.recon and self.recon[0].barrier == result.barrier:
            self.recon_mask &= ~mask & FULL
            self.pending &= ~mask & FULL
        self._reconvergence_test(path_ended=False)

    def _yield(self, result):
        self.top.pc = result.next_pc
        second = self.second
        if second and self.recon and not (self.top.mask | second.mask) & ~self.pending & FULL:
            self.split[-1], self.split[-2] = self.split[-2], self.split[-1]
        self._reconvergence_test(path_ended=True)

    def _exit(self, result):
        top = self.top
        mask = result.mask & top.mask
        self._write_exit(mask)
        if self.exited == FULL:
            # no live thread is left: both stacks are cleared and the warp retires
            self.split = []
            self.split_memory = []
            self.recon = []
            self.recon_memory = []
            self.copies = 0
            self.barrier_valid = [False] * 8
            self.recon_mask = 0
            self.pending = 0
            self._write_wait(FULL, 0)
            return
        self.recon_mask &= ~mask & FULL
        self.pending &= ~mask & FULL
        top.mask &= ~mask & FULL
        if top.mask:
            top.pc = result.next_pc
        else:
            self._split_pop()
        self._reconvergence_test(path_ended=True)

    def _bmov_out(self, result):
        # the macro is not cleared at launch, so an unwritten word is whatever the last launch left
        if not self.barrier_written[result.barrier]:
            raise ModelError(f"warp {self.number}: BMOV_OUT of b{result.barrier}, which holds no word since launch")
        self.access.reads["barrier"] += 1
        self.barrier_valid[result.barrier] = False
        return self.barrier_word[result.barrier]

    def _bmov_in(self, result):
        if self.state != "active":
            raise ModelError(f"warp {self.number}: spill_in_ while {self.state}")
        self._write_barrier(result.barrier, result.mask)
        self.barrier_valid[result.barrier] = True
        # the head forms the masks from the transferred word and its own X and W, with no read
        if self.recon and self.recon[0].barrier == result.barrier:
            self.refill = True
            self._load_masks()

    def _internal(self, result):
        self._reconvergence_test(path_ended=False)


@dataclass
class Step:
    op: int
    access: Access
    output: object
