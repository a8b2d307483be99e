import json
import re
import sys
from collections import defaultdict

UNITS = [
    ("u_result", "rcu_result_stage"),
    ("u_heads", "rcu_head_file"),
    ("u_update", "rcu_head_update"),
    ("u_stack", "rcu_stack_memory"),
    ("u_pick", "rcu_pick"),
    ("u_compact", "rcu_compact"),
    ("u_issue", "rcu_issue_stage"),
    ("", "rcu_half, its own logic"),
    ("u_spill", "rcu_spill"),
    ("u_ring", "rcu_ring_node"),
    ("top", "rcu, with the reset synchronizers"),
]
MACROS = re.compile(r"^fake(ram|regfile)")
FLOPS = re.compile(r"^(DFF|SDF)")
INVERTERS = re.compile(r"^INV")
NOT_LOGIC = re.compile(r"^(BUF|HB|TIE)")


def unit_of(module):
    # every instance is a module of its own, named after its path
    name, _, path = module.lstrip("\\").partition("$")
    if not path:
        if name != "rcu":
            raise ValueError(f"module {name} has no instance path")
        return "top", None
    parts = path.split(".")
    half = next((part for part in parts if part.startswith("u_half")), None)
    if half is None:
        return ("u_spill" if "u_spill" in parts else "u_ring" if "u_ring" in parts else "top"), None
    below = parts[parts.index(half) + 1:]
    return (below[0] if below else ""), half


def main():
    if len(sys.argv) != 2:
        print("usage: unit_size.py units_stat.json")
        return 2
    with open(sys.argv[1]) as source:
        modules = json.load(source)["modules"]
    if not modules:
        print("unit_size: no module in the statistics")
        return 1

    counts = defaultdict(lambda: defaultdict(int))
    halves = defaultdict(set)
    for module, figures in modules.items():
        unit, half = unit_of(module)
        if unit not in dict(UNITS):
            print(f"unit_size: {module} belongs to no known unit")
            return 1
        if half:
            halves[unit].add(half)
        for cell, number in figures.get("num_cells_by_type", {}).items():
            if cell.startswith("$"):
                print(f"unit_size: {module} holds an unmapped {cell}")
                return 1
            if cell.startswith("rcu_"):
                continue
            row = counts[unit]
            if MACROS.match(cell):
                row["macros"] += number
                continue
            row["cells"] += number
            row["flops"] += number if FLOPS.match(cell) else 0
            row["inverters"] += number if INVERTERS.match(cell) else 0
            row["logic"] += 0 if NOT_LOGIC.match(cell) else number
            row["gates"] += number if cell.startswith("ICG") else 0

    columns = ["cells", "flops", "inverters", "logic", "gates", "macros"]
    print(f"{'unit':36} {'halves':>6} " + " ".join(f"{column:>9}" for column in columns))
    total = defaultdict(int)
    for unit, label in UNITS:
        row = counts[unit]
        for column in columns:
            total[column] += row[column]
        print(f"{label:36} {len(halves[unit]) or '':>6} " + " ".join(f"{row[column]:>9,}" for column in columns))
    print(f"{'total':36} {'':>6} " + " ".join(f"{total[column]:>9,}" for column in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
