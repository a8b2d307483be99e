import re
from dataclasses import dataclass, field

OPCODES = {
    "nop": 0, "jmp": 1, "bra": 2, "bssy": 3, "bsync": 4, "warpsync": 5,
    "break": 6, "yield": 7, "exit": 8, "bmov_out": 9, "bmov_in": 10,
}
ALL_THREADS = 255
NO_JUNK = 255
READY_PORTS = {"ig0": 0, "ig1": 1, "spill_out": 2}
INJECT_PORTS = {"cr0": 0, "cr1": 1, "spill_in": 2}
NUM_WARPS = 24
RING_REGISTERS = {"control": 0, "status": 1, "id": 2}


class ProgramError(Exception):
    pass


@dataclass
class Instruction:
    name: str
    line: int
    barrier: int = 0
    predicate: int = ALL_THREADS
    junk: int = NO_JUNK
    target: object = None
    mask: int = 0
    has_mask: bool = False
    late: bool = False
    ahead: bool = False

    @property
    def opcode(self):
        return OPCODES[self.name]


@dataclass
class Table:
    masks: list
    rotate: bool
    repeat: bool = False

    def select(self, visit, warp):
        if self.repeat:
            mask = self.masks[visit % len(self.masks)]
        else:
            mask = self.masks[min(visit, len(self.masks) - 1)]
        shift = warp % 32
        if self.rotate and shift:
            mask = ((mask << shift) | (mask >> (32 - shift))) & 0xFFFF_FFFF
        return mask


@dataclass
class Launch:
    warp: int
    mask: int
    pc: int
    at: int
    figure: str = None
    early: bool = False
    timed: bool = False
    waits: bool = False
    eager: bool = False
    limit: int = 0
    latency: int = 0


@dataclass
class Program:
    name: str
    instructions: dict = field(default_factory=dict)
    labels: dict = field(default_factory=dict)
    tables: list = field(default_factory=list)
    table_names: dict = field(default_factory=dict)
    launches: list = field(default_factory=list)
    warps: int = NUM_WARPS
    pairing: bool = True
    workload: bool = False
    ready_held: bool = False
    bursts: bool = False
    latency_limit: int = 0
    seed: int = 1
    latency: tuple = (4, 8)
    ready: dict = field(default_factory=lambda: dict.fromkeys(READY_PORTS, 1000))
    watchdog: int = 100_000
    events: list = field(default_factory=list)
    injections: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    adapted: list = field(default_factory=list)

    def predicate(self, index, visit, warp):
        if index == ALL_THREADS:
            return 0xFFFF_FFFF
        return self.tables[index].select(visit, warp)

    def junk(self, index, visit, warp):
        if index == NO_JUNK:
            return 0
        return self.tables[index].select(visit, warp)


def number(text):
    return int(text.replace("_", ""), 0)


def parse_fields(tokens, line):
    fields = {}
    flags = set()
    for token in tokens:
        if "=" in token:
            key, value = token.split("=", 1)
            fields[key] = value
        else:
            flags.add(token)
    return fields, flags


def barrier_number(text, line):
    match = re.fullmatch(r"b([0-7])", text)
    if not match:
        raise ProgramError(f"line {line}: bad barrier {text}")
    return int(match.group(1))


def parse(text, name="program", warps=None):
    program = Program(name)
    pc = None
    pending_tables = []
    pending_launches = []

    carried = ""
    for line_number, raw in enumerate(text.splitlines(), 1):
        line = carried + " " + raw.split("#", 1)[0].strip()
        carried = ""
        if line.endswith("\\"):
            carried = line[:-1]
            continue
        line = line.strip()
        if not line:
            continue
        tokens = line.split()

        while tokens and tokens[0].endswith(":"):
            label = tokens.pop(0)[:-1]
            if pc is None:
                raise ProgramError(f"line {line_number}: label before org")
            if label in program.labels:
                raise ProgramError(f"line {line_number}: label {label} defined twice")
            program.labels[label] = pc
        if not tokens:
            continue
        word, arguments = tokens[0], tokens[1:]

        if word == "org":
            pc = number(arguments[0])
        elif word == "pred":
            parse_table(program, arguments, line_number)
        elif word == "launch":
            pending_launches.append((arguments, line_number))
        elif word == "option":
            parse_option(program, arguments, line_number)
        elif word == "at":
            cycle = number(arguments[0])
            if arguments[1] != "ready" or arguments[2] not in READY_PORTS:
                raise ProgramError(f"line {line_number}: bad event")
            program.events.append(("ready", cycle, READY_PORTS[arguments[2]], number(arguments[3])))
        elif word == "reset":
            fields, flags = parse_fields(arguments[1:], line_number)
            if arguments[0] not in ("core", "ring"):
                raise ProgramError(f"line {line_number}: bad reset domain")
            length = number(fields.get("length", "2"))
            phase = number(fields.get("phase", "100"))
            period = 1066 if arguments[0] == "core" else 10000
            if not 0 < phase < period or length < 2:
                raise ProgramError(f"line {line_number}: reset phase outside the period or shorter than two cycles")
            if flags - {"busy"} or ("busy" in flags and arguments[0] != "core"):
                raise ProgramError(f"line {line_number}: unknown flag in reset")
            program.events.append((arguments[0], number(fields["at"]), phase, length, "busy" in flags))
        elif word == "inject":
            parse_injection(program, arguments, line_number)
        elif word == "ring":
            parse_frame(program, arguments, line_number)
        elif word in OPCODES:
            if pc is None:
                raise ProgramError(f"line {line_number}: instruction before org")
            if pc in program.instructions:
                raise ProgramError(f"line {line_number}: pc {pc:#x} used twice")
            program.instructions[pc] = parse_instruction(program, word, arguments, line_number, pending_tables)
            pc += 1
        else:
            raise ProgramError(f"line {line_number}: unknown word {word}")

    for instruction, attribute, table_name in pending_tables:
        if table_name not in program.table_names:
            raise ProgramError(f"line {instruction.line}: unknown predicate {table_name}")
        setattr(instruction, attribute, program.table_names[table_name])
    for instruction in program.instructions.values():
        if isinstance(instruction.target, str):
            instruction.target = resolve(program, instruction.target, instruction.line)
    written = program.warps
    if warps is not None:
        if warps % 2 or not written <= warps <= 32:
            raise ProgramError(f"NUM_WARPS {warps} is not even and within {written} to 32")
        program.warps = warps
    for arguments, line_number in pending_launches:
        parse_launch(program, arguments, line_number, written)
    if program.warps != written:
        adapt_injections(program, written)
    return program


def resolve(program, text, line):
    if text in program.labels:
        return program.labels[text]
    try:
        return number(text)
    except ValueError:
        raise ProgramError(f"line {line}: unknown label {text}") from None


def parse_table(program, arguments, line):
    if len(arguments) < 3 or arguments[1] != "=":
        raise ProgramError(f"line {line}: bad pred")
    name = arguments[0]
    words = arguments[2:]
    flags = set()
    while words and words[-1] in ("rot", "repeat"):
        flags.add(words.pop())
    masks = []
    for token in words:
        value, _, count = token.partition("*")
        masks.extend([number(value) & 0xFFFF_FFFF] * (number(count) if count else 1))
    if name in program.table_names or name == "all":
        raise ProgramError(f"line {line}: predicate {name} defined twice")
    if len(program.tables) == ALL_THREADS:
        raise ProgramError(f"line {line}: too many predicate tables")
    program.table_names[name] = len(program.tables)
    if not masks:
        raise ProgramError(f"line {line}: empty predicate table")
    program.tables.append(Table(masks, "rot" in flags, "repeat" in flags))


def parse_instruction(program, word, arguments, line, pending_tables):
    instruction = Instruction(word, line)
    fields, flags = parse_fields(arguments, line)
    positional = [token for token in arguments if "=" not in token and token not in ("late", "ahead")]

    def predicate(name, attribute):
        if name != "all":
            pending_tables.append((instruction, attribute, name))

    expected = {"nop": 0, "jmp": 1, "bra": 2, "bssy": 2, "bsync": 1, "warpsync": 2, "break": 2,
                "yield": 0, "exit": 1, "bmov_out": 1, "bmov_in": 1}[word]
    if len(positional) != expected:
        raise ProgramError(f"line {line}: {word} takes {expected} operands")
    if word in ("bssy", "bsync", "warpsync", "break", "bmov_out", "bmov_in"):
        instruction.barrier = barrier_number(positional[0], line)
    if word == "jmp":
        instruction.target = positional[0]
    elif word == "bra":
        predicate(positional[0], "predicate")
        instruction.target = positional[1]
    elif word == "bssy":
        instruction.target = positional[1]
    elif word == "warpsync":
        instruction.mask = number(positional[1]) & 0xFFFF_FFFF
    elif word == "break":
        predicate(positional[1], "predicate")
    elif word == "exit":
        predicate(positional[0], "predicate")
    elif word == "bmov_in":
        if "mask" in fields:
            instruction.mask = number(fields.pop("mask")) & 0xFFFF_FFFF
            instruction.has_mask = True
        instruction.late = "late" in flags
    if "junk" in fields:
        if word not in ("bra", "break", "exit"):
            raise ProgramError(f"line {line}: junk on {word}")
        predicate(fields.pop("junk"), "junk")
    if "ahead" in flags:
        if word not in ("bra", "bsync", "warpsync", "yield", "exit"):
            raise ProgramError(f"line {line}: ahead on {word}, which does not end the path")
        instruction.ahead = True
    if fields or (flags - {"late", "ahead"} - set(positional)):
        raise ProgramError(f"line {line}: unknown field in {word}")
    return instruction


def parse_option(program, arguments, line):
    key = arguments[0]
    if key == "pairing":
        program.pairing = arguments[1] == "on"
    elif key == "latency":
        program.latency = (number(arguments[1]), number(arguments[2]))
    elif key == "ready":
        if arguments[1] not in READY_PORTS:
            raise ProgramError(f"line {line}: bad port {arguments[1]}")
        program.ready[arguments[1]] = number(arguments[2])
    elif key == "seed":
        program.seed = number(arguments[1])
    elif key == "watchdog":
        program.watchdog = number(arguments[1])
    elif key == "workload":
        program.workload = True
    elif key == "ready_held":
        program.ready_held = True
    elif key == "bursts":
        program.bursts = True
    elif key == "latency_limit":
        program.latency_limit = number(arguments[1])
    elif key == "warps":
        warps = number(arguments[1])
        if warps % 2 or not 24 <= warps <= 32:
            raise ProgramError(f"line {line}: NUM_WARPS {warps} is not even and within 24 to 32")
        program.warps = warps
    else:
        raise ProgramError(f"line {line}: unknown option {key}")


def parse_launch(program, arguments, line, written):
    fields, flags = parse_fields(arguments, line)
    first, _, last = fields["warp"].partition("-")
    last = number(last or first)
    first = number(first)

    # a range that runs to the last warp of a half at the written count runs to the half's last warp of the unit
    widened = last - last % 16 + program.warps // 2 - 1
    if last > first and first // 16 == last // 16 and last % 16 == written // 2 - 1 and widened > last:
        program.adapted.append(f"line {line}: launch of warps {first}-{last} widened to {first}-{widened}")
        last = widened
    warps = range(first, last + 1)
    pc = resolve(program, fields["pc"], line)
    figure = fields.get("figure")
    if figure is not None and not re.fullmatch(r"[a-z][a-z0-9_]{0,31}", figure):
        raise ProgramError(f"line {line}: figure name {figure} is not 1 to 32 lower-case letters, digits and _")
    unknown = flags - {"early", "timed", "waits", "eager"} | set(fields) - {"warp", "mask", "pc", "at", "figure", "limit", "latency"}
    if unknown:
        raise ProgramError(f"line {line}: unknown field {sorted(unknown)[0]} in launch")
    limit = number(fields.get("limit", "0"))
    latency = number(fields.get("latency", "0"))
    if not 0 <= limit < 256 or not 0 <= latency < 16:
        raise ProgramError(f"line {line}: limit beyond 255 or latency beyond 15 cycles")
    for warp in warps:
        program.launches.append(Launch(warp, number(fields["mask"]) & 0xFFFF_FFFF, pc,
                                       number(fields.get("at", "0")), figure, "early" in flags, "timed" in flags,
                                       "waits" in flags, "eager" in flags, limit, latency))


def parse_injection(program, arguments, line):
    port = arguments[0]
    if port not in INJECT_PORTS:
        raise ProgramError(f"line {line}: bad injection port {port}")
    fields, flags = parse_fields(arguments[1:], line)
    injection = {
        "port": INJECT_PORTS[port],
        "at": number(fields.get("at", "0")),
        "active": "active" in flags,
        "retiring": "retiring" in flags,
        "warp": number(fields.get("warp", "0")),
        "op": number(fields.get("op", "0")),
        "barrier": number(fields.get("barrier", "0")),
        "mask": number(fields.get("mask", "0")) & 0xFFFF_FFFF,
        "next": number(fields.get("next", "0")),
        "target": number(fields.get("target", "0")),
        "status": number(fields["status"]) if "status" in fields else None,
        "line": line,
    }
    program.injections.append(injection)


# a LAUNCH for a local warp that the written count lacks is sent without threads, so that it stays malformed
def adapt_injections(program, written):
    for injection in program.injections:
        if injection["port"] == 2 or injection["op"] != 0 or injection["warp"] < written // 2 or not injection["mask"]:
            continue
        injection["mask"] = 0
        program.adapted.append(f"line {injection['line']}: LAUNCH of local warp {injection['warp']} sent without threads")


def parse_frame(program, arguments, line):
    kind = arguments[0]
    if kind not in ("read", "write"):
        raise ProgramError(f"line {line}: bad ring frame")
    fields, flags = parse_fields(arguments[1:], line)
    address = fields["addr"]
    address = RING_REGISTERS[address] if address in RING_REGISTERS else number(address)
    frame = {
        "write": kind == "write",
        "node": number(fields.get("node", "1")),
        "address": address,
        "data": number(fields.get("data", "0")),
        "at": number(fields.get("at", "0")),
        "end": "end" in flags,
        "expect": fields.get("expect"),
        "compare": number(fields["compare"]) if "compare" in fields else None,
        "line": line,
    }
    program.frames.append(frame)
