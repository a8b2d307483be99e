import re
import sys
from pathlib import Path

import odb

# no bytecode cache in the source tree
sys.dont_write_bytecode = True
from floorplan_check import ISSUE_FIELDS, Unreadable

PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP_PRE", "ENDCAP_POST"}
CHANGE_LIMIT_PCT = 4.0
CLOCK_PORTS = ("clk", "ring_clk")
CLOCK_CELLS = re.compile(r"^(BUF|CKINV|INV|ICG|HB)")
PIN_LAYER = "M4"
PIN_TRACKS = 2
# the delay cells of the ECO's hold stage, named by HOLD_PREFIX in eco/Makefile
HOLD_CELLS = "eco_hold_"


def read_block(path):
    if not Path(path).is_file():
        raise Unreadable(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable(f"{path} holds no block")
    return db, chip.getBlock()


def standard_cells(block):
    return {inst.getName(): inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL_ONLY}


def place(inst):
    return (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient())


# Every cell that carries a clock from a clock port to the registers, with its place and the pins it drives.
def clock_network(block):
    network = {}
    nets = []
    for port in CLOCK_PORTS:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise Unreadable(f"no clock port {port}")
        nets.append(bterm.getNet())
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or inst.getName() in network:
                continue
            if inst.getMaster().isBlock() or not CLOCK_CELLS.match(inst.getMaster().getName()):
                continue
            driven = []
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    nets.append(output.getNet())
                    driven.extend(f"{load.getInst().getName()}/{load.getMTerm().getName()}"
                                  for load in output.getNet().getITerms() if load.isInputSignal())
            network[inst.getName()] = (*place(inst), tuple(sorted(driven)))
    return network


def field_order(block, half):
    names = []
    for field in ISSUE_FIELDS:
        bits = []
        for bterm in block.getBTerms():
            match = re.fullmatch(rf"ig{half}_{field}(?:\[(\d+)\])?", bterm.getName())
            if match:
                bits.append((int(match.group(1) or 0), bterm.getName()))
        names.extend(name for _, name in sorted(bits))
    return names


def pin_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    return boxes[0] if len(boxes) == 1 else None


class EcoCheck:
    def __init__(self, base_path, eco_path):
        self.failures = []
        self.passes = 0
        self.base_db, self.base = read_block(base_path)
        self.eco_db, self.eco = read_block(eco_path)

    def result(self, name, ok, detail):
        if ok:
            self.passes += 1
            print(f"PASS  {name}: {detail}")
        else:
            self.failures.append(name)
            print(f"FAIL  {name}: {detail}")

    def measure(self, name, item):
        try:
            item()
        except Exception as error:
            self.result(name, False, f"cannot be measured: {error}")

    # added and moved cells against the limit
    def cell_changes(self):
        base = standard_cells(self.base)
        eco = standard_cells(self.eco)
        if not base:
            raise Unreadable("the base has no standard cells")
        added = [name for name in eco if name not in base]
        removed = [name for name in base if name not in eco]
        moved = [name for name, inst in eco.items()
                 if name in base and (inst.getLocation(), inst.getOrient()) != (base[name].getLocation(), base[name].getOrient())]
        resized = [name for name, inst in eco.items()
                   if name in base and inst.getMaster().getName() != base[name].getMaster().getName()]
        delay_cells = [name for name in added if name.startswith(HOLD_CELLS)]
        percent = 100 * (len(added) + len(moved)) / len(base)
        print(f"      base {len(base)} standard cells, ECO {len(eco)} (taps, fill and decaps left out)")
        print(f"      added {len(added)} ({len(delay_cells)} delay cells of the hold stage), moved {len(moved)}, "
              f"resized {len(resized)}, removed {len(removed)}")
        self.result("cell_changes", percent <= CHANGE_LIMIT_PCT and not removed,
                    f"{len(added)} added and {len(moved)} moved of {len(base)} cells, {percent:.2f}% against {CHANGE_LIMIT_PCT:.0f}%"
                    + (f", {len(removed)} removed (first {removed[0]})" if removed else ""))

    # clock network cell by cell
    def clock_tree(self):
        base = clock_network(self.base)
        eco = clock_network(self.eco)
        if not base:
            raise Unreadable("the base has no clock network")
        differences = []
        for name in sorted(set(base) | set(eco)):
            if name not in eco:
                differences.append(f"{name} is missing")
            elif name not in base:
                differences.append(f"{name} ({eco[name][0]}) was added")
            elif eco[name][:4] != base[name][:4]:
                differences.append(f"{name} changed from {base[name][:4]} to {eco[name][:4]}")
            elif eco[name][4] != base[name][4]:
                differences.append(f"{name} drives other pins")
        self.result("clock_tree", not differences,
                    f"{len(base)} clock network cells match the base in name, master, location, orientation and loads"
                    if not differences else f"first of {len(differences)} findings: {differences[0]}")

    # issue-group pins on the east edge, the base's south edge order read south to north
    def east_pins(self):
        die = self.eco.getDieArea()
        base_die = self.base.getDieArea()
        layer = self.eco.getTech().findLayer(PIN_LAYER)
        grid = self.eco.findTrackGrid(layer)
        origin, _, step = grid.getGridPatternY(0)
        faults = []
        south = []
        for bterm in self.base.getBTerms():
            if re.match(r"ig[01]_", bterm.getName()):
                box = pin_box(bterm)
                if box is None or box.yMin() != base_die.yMin():
                    raise Unreadable(f"{bterm.getName()} is not on the south edge of the base")
                south.append((box.xMin(), bterm.getName()))
        south = [name for _, name in sorted(south)]
        planned = field_order(self.base, 0) + field_order(self.base, 1)
        if south != planned:
            raise Unreadable("the base's issue-group pins are not in field order")

        east = []
        for name in south:
            bterm = self.eco.findBTerm(name)
            box = pin_box(bterm) if bterm is not None else None
            if box is None:
                faults.append(f"{name} has no single pin shape")
                continue
            centre = (box.yMin() + box.yMax()) // 2
            if box.xMax() != die.xMax():
                faults.append(f"{name} is not on the east edge")
            elif box.getTechLayer().getName() != PIN_LAYER:
                faults.append(f"{name} is on {box.getTechLayer().getName()}, not {PIN_LAYER}")
            elif (centre - origin) % step:
                faults.append(f"{name} is off the {PIN_LAYER} tracks")
            east.append((centre, name))
        positions = [centre for centre, _ in east]
        if [name for _, name in sorted(east)] != [name for _, name in east]:
            faults.append("the east edge does not read south to north in the base's west to east order")
        elif any(b - a < PIN_TRACKS * step for a, b in zip(positions, positions[1:])):
            faults.append(f"pins closer than {PIN_TRACKS} tracks")

        others = 0
        for bterm in self.base.getBTerms():
            if re.match(r"ig[01]_", bterm.getName()) or bterm.getSigType() in ("POWER", "GROUND"):
                continue
            moved = self.eco.findBTerm(bterm.getName())
            before = pin_box(bterm)
            after = pin_box(moved) if moved is not None else None
            if before is None or after is None or (before.xMin(), before.yMin(), before.xMax(), before.yMax()) != (after.xMin(), after.yMin(), after.xMax(), after.yMax()):
                faults.append(f"{bterm.getName()} moved")
            others += 1
        self.result("east_pins", not faults,
                    f"{len(east)} issue-group pins on the east edge on {PIN_LAYER} tracks, south to north in the base's order; {others} other pins unchanged"
                    if not faults else f"first of {len(faults)} findings: {faults[0]}")

    def run(self):
        self.measure("cell_changes", self.cell_changes)
        self.measure("clock_tree", self.clock_tree)
        self.measure("east_pins", self.east_pins)
        print(f"{self.passes} passed, {len(self.failures)} failed")
        return 1 if self.failures else 0


def main():
    if len(sys.argv) != 3:
        print("usage: eco_check.py BASE.odb ECO.odb")
        return 2
    try:
        return EcoCheck(sys.argv[1], sys.argv[2]).run()
    except Unreadable as error:
        print(f"FAIL  unreadable: {error}")
        return 1
    except Exception as error:
        print(f"FAIL  check stopped: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
