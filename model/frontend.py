from dataclasses import dataclass, field

from rcu_model import (
    BMOV_IN, BMOV_OUT, BRA, BREAK, BSSY, BSYNC, EXIT, FULL, INTERNAL, LAUNCH, WARPSYNC, YIELD,
    Access, ModelError, Result, Warp,
)

RETIRE = "retire"
RESULT_LIMIT = 200_000
PATH_LIMIT = 10_000


@dataclass
class LaunchRun:
    warp: int
    groups: list = field(default_factory=list)
    spills: list = field(default_factory=list)
    results: int = 0
    transfers: int = 0
    internal: int = 0
    access: Access = field(default_factory=Access)
    peak: dict = field(default_factory=dict)
    errors: int = 0


def run_launch(program, launch):
    warp = Warp(launch.warp)
    run = LaunchRun(launch.warp)
    visits = {}
    spilled = {}
    late = None
    steps = []

    def apply(result):
        nonlocal late
        steps.extend(warp.apply(result))
        if result.op != BMOV_IN:
            run.results += 1
        else:
            run.transfers += 1
        if late is not None and result.op != BMOV_IN:
            transfer, late = late, None
            apply(transfer)
        if run.results > RESULT_LIMIT:
            raise ModelError(f"warp {launch.warp}: more than {RESULT_LIMIT} results")

    apply(Result(LAUNCH, mask=launch.mask, next_pc=launch.pc))
    while True:
        if warp.state == "retiring":
            run.groups.append(RETIRE)
            break
        top = warp.top
        if top is None:
            raise ModelError(f"warp {launch.warp}: no path to run and not retiring (hang)")
        run.groups.append((top.pc, top.mask))
        pc, threads = top.pc, top.mask
        for _ in range(PATH_LIMIT):
            instruction = program.instructions.get(pc)
            if instruction is None:
                raise ModelError(f"warp {launch.warp}: path reached pc {pc:#x} with no instruction")
            visit = visits.get(pc, 0)
            visits[pc] = visit + 1

            def mask_of(index):
                selected = threads & program.predicate(index, visit, launch.warp)
                junk = program.junk(instruction.junk, visit, launch.warp) & ~threads & FULL
                return selected | junk

            name = instruction.name
            if name == "nop":
                pc += 1
            elif name == "jmp":
                pc = instruction.target
            elif name == "bra":
                apply(Result(BRA, mask=mask_of(instruction.predicate), target_pc=instruction.target, next_pc=pc + 1))
                break
            elif name == "bssy":
                apply(Result(BSSY, barrier=instruction.barrier, target_pc=instruction.target))
                pc += 1
            elif name == "bsync":
                apply(Result(BSYNC, barrier=instruction.barrier, next_pc=pc + 1))
                break
            elif name == "warpsync":
                apply(Result(WARPSYNC, barrier=instruction.barrier, mask=instruction.mask, next_pc=pc + 1))
                break
            elif name == "break":
                apply(Result(BREAK, barrier=instruction.barrier, mask=mask_of(instruction.predicate)))
                pc += 1
            elif name == "yield":
                apply(Result(YIELD, next_pc=pc + 1))
                break
            elif name == "exit":
                apply(Result(EXIT, mask=mask_of(instruction.predicate), next_pc=pc + 1))
                break
            elif name == "bmov_out":
                before = len(steps)
                apply(Result(BMOV_OUT, barrier=instruction.barrier))
                word = steps[before].output
                spilled[instruction.barrier] = word
                run.spills.append((launch.warp, instruction.barrier, word))
                pc += 1
            elif name == "bmov_in":
                if instruction.has_mask:
                    word = instruction.mask
                elif instruction.barrier in spilled:
                    word = spilled[instruction.barrier]
                else:
                    raise ModelError(f"warp {launch.warp}: bmov_in b{instruction.barrier} with no word spilled")
                transfer = Result(BMOV_IN, barrier=instruction.barrier, mask=word)
                if instruction.late:
                    if late is not None:
                        raise ModelError(f"warp {launch.warp}: two late transfers")
                    late = transfer
                else:
                    apply(transfer)
                pc += 1
        else:
            raise ModelError(f"warp {launch.warp}: path from {top.pc:#x} runs past {PATH_LIMIT} instructions")

    if late is not None:
        raise ModelError(f"warp {launch.warp}: late transfer never sent")
    for step in steps:
        run.access.add(step.access)
        if step.op == INTERNAL:
            run.internal += 1
    run.peak = peak_accesses(steps)
    run.errors = warp.errors
    return run


def peak_accesses(steps):
    peak = {}
    for step in steps:
        for kind, table in (("reads", step.access.reads), ("writes", step.access.writes)):
            for name, count in table.items():
                key = (name, kind)
                peak[key] = max(peak.get(key, 0), count)
        # the operation's own commands; the sequencer's reads are spread over the cycles that follow
        for name in ("split", "recon"):
            key = (name, "accesses")
            own = step.access.reads[name] - step.access.background[name] + step.access.writes[name]
            peak[key] = max(peak.get(key, 0), own)
    return peak
