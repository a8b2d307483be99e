import argparse
import pathlib
import sys

from frontend import RETIRE, run_launch
from program import ProgramError, parse
from rcu_model import FILES, ModelError

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
VECTORS = ROOT / "tb" / "vectors"

MAGIC = 0x5243_5556_4543_0001
HEADER_WORDS = 16
HOLE = 15 << 60
STATUS_READY = 0x8000
RING_RESET_CONTROL = 0x0001
RING_ID = 0x5243
FIGURE_NAME_WORDS = 4


class Image:
    def __init__(self):
        self.words = [0] * HEADER_WORDS

    def section(self, slot, words, count):
        offset = len(self.words)
        self.words[slot] = (offset << 32) | count
        self.words.extend(words)
        return offset

    def text(self):
        self.words[0] = MAGIC
        self.words[1] = len(self.words)
        return "".join(f"{word & (2**64 - 1):016x}\n" for word in self.words)


def run_program(program):
    runs = []
    for launch in program.launches:
        if not in_range(program, launch.warp):
            raise ModelError(f"launch of warp {launch.warp} beyond NUM_WARPS {program.warps}")
        runs.append(run_launch(program, launch))
    check_injections(program)
    return runs


def in_range(program, warp):
    return warp < 32 and warp % 16 < program.warps // 2


def check_injections(program):
    launched = {launch.warp for launch in program.launches}
    for injection in program.injections:
        line = injection["line"]
        if injection["status"] not in (None, 2):
            raise ModelError(f"line {line}: every injection sets the malformed bit alone (status=2)")
        if injection["port"] == 2:
            warp = injection["warp"]
            if in_range(program, warp) and warp in launched:
                raise ModelError(f"line {line}: spill_in_ injection for a launched warp would not be dropped")
            injection["erred"] = warp
            continue
        warp = injection["port"] * 16 + injection["warp"]
        injection["erred"] = warp
        op = injection["op"]
        if op >= 9 or injection["warp"] >= program.warps // 2:
            continue
        if injection["retiring"] and (op != 0 or injection["active"] or injection["port"] == 2):
            raise ModelError(f"line {line}: only a LAUNCH on cr0 or cr1 can wait for a retirement")
        if op == 0 and (injection["active"] or injection["retiring"] or not injection["mask"]):
            if (injection["active"] or injection["retiring"]) and warp not in launched:
                raise ModelError(f"line {line}: injection waits for warp {warp}, which is never launched")
            continue
        if op != 0 and warp not in launched and not injection["active"]:
            continue
        raise ModelError(f"line {line}: injected result would be applied, not dropped")


def expected_status(program, runs):
    bits = 0
    erring = set()
    for run in runs:
        if run.errors:
            bits |= run.errors
            erring.add(run.warp)
    for injection in program.injections:
        bits |= 2
        erring.add(injection["erred"])
    value = STATUS_READY | bits
    compare = 0x8007
    if len(erring) == 1:
        value |= (erring.pop() & 0x1F) << 4
        compare |= 0x1F0
    return value, compare


def frame_expectation(program, frame, control, status):
    if frame["expect"] == "status":
        return status
    if frame["expect"] is not None:
        compare = frame["compare"] if frame["compare"] is not None else 0xFFFF
        return int(frame["expect"], 0), compare
    if frame["write"] or frame["node"] != 1:
        return frame["data"], 0xFFFF
    if frame["address"] == 0:
        # only the two defined CONTROL bits are compared
        return control, 0x0003
    if frame["address"] == 2:
        return RING_ID, 0xFFFF
    if frame["address"] == 1:
        raise ModelError(f"line {frame['line']}: STATUS read needs expect=")
    return 0, 0xFFFF


def build_image(program, runs):
    image = Image()

    flags = (int(program.pairing) | int(program.workload) << 1 | int(program.ready_held) << 2
             | int(program.bursts) << 3)
    image.section(2, [
        flags,
        program.seed,
        (program.latency[1] << 32) | program.latency[0],
        program.ready["ig0"] | program.ready["ig1"] << 16 | program.ready["spill_out"] << 32,
        program.watchdog,
        program.warps,
        min(program.instructions, default=0),
        program.latency_limit,
    ], 8)

    # figures named by launches, 1 upwards, in order of first use
    figures = []
    for launch in program.launches:
        if launch.figure is not None and launch.figure not in figures:
            figures.append(launch.figure)

    group_lists = [[1 << 63 if group == RETIRE else (group[0] << 32) | group[1] for group in run.groups]
                   for run in runs]
    spill_lists = [[(warp << 40) | (barrier << 32) | word for warp, barrier, word in run.spills] for run in runs]
    group_offset = len(image.words) + 4 * len(runs)
    spill_offset = group_offset + sum(map(len, group_lists))
    words = []
    for launch, group_list, spill_list in zip(program.launches, group_lists, spill_lists):
        figure = figures.index(launch.figure) + 1 if launch.figure is not None else 0
        words += [launch.at << 32 | launch.limit << 24 | figure << 16 | int(launch.eager) << 12 | int(launch.waits) << 11
                  | int(launch.timed) << 10
                  | int(launch.early) << 9 | launch.warp,
                  launch.latency << 60 | launch.pc << 32 | launch.mask,
                  group_offset << 32 | len(group_list),
                  spill_offset << 32 | len(spill_list)]
        group_offset += len(group_list)
        spill_offset += len(spill_list)
    image.section(3, words, len(runs))
    groups = [word for group_list in group_lists for word in group_list]
    spills = [word for spill_list in spill_lists for word in spill_list]
    image.section(6, groups, len(groups))
    image.section(7, spills, len(spills))

    base = min(program.instructions, default=0)
    top = max(program.instructions, default=-1)
    code = []
    for pc in range(base, top + 1):
        instruction = program.instructions.get(pc)
        if instruction is None:
            code.append(HOLE)
            continue
        if instruction.target is not None and not 0 <= instruction.target < 1 << 28:
            raise ProgramError(f"line {instruction.line}: target beyond 28 bits")
        low = instruction.target if instruction.target is not None else instruction.mask
        code.append(instruction.opcode << 60 | instruction.barrier << 56 | instruction.predicate << 48
                    | instruction.junk << 40 | int(instruction.ahead) << 34 | int(instruction.has_mask) << 33
                    | int(instruction.late) << 32
                    | (low & 0xFFFF_FFFF))
    image.section(4, code, len(code))

    directory_offset = len(image.words)
    entry_offset = directory_offset + len(program.tables)
    directory = []
    entries = []
    for table in program.tables:
        directory.append(int(table.rotate) << 63 | int(table.repeat) << 62 | len(table.masks) << 32
                         | (entry_offset + len(entries)))
        entries.extend(table.masks)
    image.section(5, directory + entries, len(program.tables))

    events = []
    kinds = {"ready": 0, "core": 1, "ring": 2}
    for event in sorted(program.events, key=lambda item: (kinds[item[0]], item[1])):
        if event[0] == "ready":
            events += [event[1] << 32, event[2] << 32 | event[3]]
        else:
            events += [event[1] << 32 | int(event[4]) << 2 | kinds[event[0]], event[2] << 32 | event[3]]
    image.section(8, events, len(events) // 2)

    words = []
    for injection in program.injections:
        words += [injection["at"] << 32 | int(injection["retiring"]) << 25 | int(injection["active"]) << 24
                  | 2 << 16 | injection["port"],
                  injection["op"] << 60 | injection["barrier"] << 56 | injection["warp"] << 48 | injection["mask"],
                  (injection["target"] & 0xFFF_FFFF) << 32 | (injection["next"] & 0xFFF_FFFF)]
    image.section(9, words, len(program.injections))

    status = expected_status(program, runs)
    control = RING_RESET_CONTROL if program.pairing else 0
    words = []
    for frame in program.frames:
        header = int(frame["write"]) << 15 | (frame["node"] & 0x7F) << 8 | (frame["address"] & 0xFF)
        value, compare = frame_expectation(program, frame, control, status)
        if frame["write"] and frame["node"] == 1 and frame["address"] == 0:
            control = frame["data"] & 0x3
        words += [frame["at"] << 32 | header << 16 | (frame["data"] & 0xFFFF),
                  int(frame["end"]) << 32 | (value & 0xFFFF) << 16 | (compare & 0xFFFF)]
    image.section(10, words, len(program.frames))

    words = []
    for name in figures:
        text = name.encode().ljust(FIGURE_NAME_WORDS * 8, b"\0")
        words += [int.from_bytes(text[8 * i:8 * i + 8], "big") for i in range(FIGURE_NAME_WORDS)]
    image.section(11, words, len(figures))
    return image.text()


def access_table(name, runs):
    results = sum(run.results for run in runs)
    transfers = sum(run.transfers for run in runs)
    internal = sum(run.internal for run in runs)
    groups = sum(len(run.groups) for run in runs)
    inputs = max(results + transfers, 1)
    lines = [f"{name}: {len(runs)} launches, {groups} groups, {results} results, "
             f"{transfers} spill_in transfers, {internal} internal tests",
             f"  {'file':9} {'reads':>7} {'writes':>7} {'reads/input':>12} {'writes/input':>13} "
             f"{'most in one input':>18}"]
    for file_name in FILES:
        reads = sum(run.access.reads[file_name] for run in runs)
        writes = sum(run.access.writes[file_name] for run in runs)
        peak_reads = max((run.peak.get((file_name, "reads"), 0) for run in runs), default=0)
        peak_writes = max((run.peak.get((file_name, "writes"), 0) for run in runs), default=0)
        peak = f"{peak_reads} r, {peak_writes} w"
        lines.append(f"  {file_name:9} {reads:7} {writes:7} {reads / inputs:12.3f} {writes / inputs:13.3f} {peak:>18}")
    return "\n".join(lines)


def generate(path, warps=None):
    program = parse(path.read_text(), path.stem, warps)
    runs = run_program(program)
    for run in runs:
        for file_name in ("split", "recon"):
            if run.peak.get((file_name, "accesses"), 0) > 1:
                raise ModelError(f"{path.name}: warp {run.warp} makes two {file_name} accesses in one operation")
    note = f"// generated by model/generate.py from tests/cases/{path.name}, not edited by hand\n"
    if warps is not None:
        note = f"// generated by model/generate.py --warps {warps} from tests/cases/{path.name}, not edited by hand\n"
    table = "\n".join([access_table(path.stem, runs)] + [f"  adapted at {warps} warps, {text}" for text in program.adapted])
    return note + build_image(program, runs), table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the committed images, write nothing")
    parser.add_argument("--quiet", action="store_true")
    parser.add_argument("--warps", type=int, help="NUM_WARPS of the unit in place of each program's own")
    parser.add_argument("--out", type=pathlib.Path, help="folder for the images in place of tb/vectors")
    parser.add_argument("cases", nargs="*", type=pathlib.Path)
    arguments = parser.parse_args()

    # the committed images hold each program at its own NUM_WARPS
    if arguments.warps is not None and (arguments.check or arguments.out is None):
        print("--warps writes to an --out folder and cannot be checked against tb/vectors", file=sys.stderr)
        return 1
    vectors = arguments.out or VECTORS

    paths = arguments.cases or sorted(CASES.glob("*.prog"))
    if not paths:
        print("no test programs found", file=sys.stderr)
        return 1
    failed = False
    for path in paths:
        try:
            text, table = generate(path, arguments.warps)
        except (ModelError, ProgramError, OSError) as error:
            print(f"{path.name}: {error}", file=sys.stderr)
            failed = True
            continue
        target = vectors / f"{path.stem}.hex"
        if arguments.check:
            if not target.exists() or target.read_text() != text:
                print(f"{target.relative_to(ROOT)} differs from a fresh generation", file=sys.stderr)
                failed = True
        else:
            vectors.mkdir(parents=True, exist_ok=True)
            target.write_text(text)
        if not arguments.quiet:
            print(table)
    if arguments.check and not arguments.cases:
        stale = {path.stem for path in VECTORS.glob("*.hex")} - {path.stem for path in paths}
        for name in sorted(stale):
            print(f"tb/vectors/{name}.hex has no program", file=sys.stderr)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
