import os
import re
import sys
import tempfile
from pathlib import Path

import odb
from openroad import Design, Tech

# no bytecode cache in the source tree
sys.dont_write_bytecode = True
from floorplan_check import KEEPOUT_LAYERS, Check, Unreadable

ROOT = Path(__file__).resolve().parent.parent
THREADS = 4
PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP_PRE", "ENDCAP_POST"}
RISING_SINKS = re.compile(r"^(SDFH|DFFH)")
WIRE_OPERAND = 11

START_UTILISATION = 50
ROUTABLE_UTILISATION = 70
SLVT_SHARE = 35
CLOCK_LIMITS = {"clk": (450, 100), "ring_clk": (1000, 200)}
# logic cells of the flow's flat synthesis at 24 warps (RTL of 8850196); the synthesis by unit (make size), which
# gives the breakdown, comes out 7.3% above it, since the flat netlist is optimized across the units' boundaries
PLANNED_CELLS = 142290
CELL_TOLERANCE = 10

# clock arrival at every register and macro clock pin, one line per pin and clock
ARRIVALS = r"""
set sinks [all_registers -edge_triggered -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sinks {*}[get_pins -of_objects [sta::find_instance [$inst getName]] -filter is_clock]
    }
}
set scale [expr {[sta::unit_scale time] / 1e-12}]
set rows {}
foreach pin $sinks {
    foreach clock [get_property $pin clocks] {
        set arrival [get_property $pin arrival_max_rise]
        set master [get_property [$pin instance] ref_name]
        lappend rows "[get_name $clock] [expr {$arrival * $scale}] $master [get_full_name $pin]"
    }
}
join $rows "\n"
"""


class Targets(Check):
    def __init__(self, odb_path, spef_path):
        if not Path(odb_path).is_file():
            raise Unreadable(f"{odb_path} does not exist")
        self.spef_path = spef_path
        self.tech = Tech()
        self.design = Design(self.tech)
        self.design.readDb(str(odb_path))
        super().__init__(odb_path, self.tech.getDB())
        self.macro_masters = {inst.getMaster().getName() for inst in self.block.getInsts() if inst.getMaster().isBlock()}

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

    def standard_cells(self):
        return [inst for inst in self.block.getInsts()
                if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL_ONLY]

    def area(self, master):
        return master.getWidth() * master.getHeight() / self.dbu / self.dbu

    # utilisation
    def utilisation(self):
        cell_area = sum(self.area(inst.getMaster()) for inst in self.block.getInsts()
                        if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER")
        macro_area = sum(self.area(inst.getMaster()) for inst in self.block.getInsts() if inst.getMaster().isBlock())
        core_area = self.core.dx() * self.core.dy() / self.dbu / self.dbu
        free = core_area - macro_area
        if free <= 0:
            raise Unreadable("the macros fill the core")
        percent = 100 * cell_area / free
        self.result("utilisation", percent <= ROUTABLE_UTILISATION,
                    f"{percent:.1f}% ({cell_area:.0f} um2 of cells and taps over {core_area:.0f} um2 of core less {macro_area:.0f} um2 of macros), "
                    f"planned {START_UTILISATION}%, limit {ROUTABLE_UTILISATION}%")

    # threshold voltage mix
    def slvt(self):
        cells = self.standard_cells()
        if not cells:
            raise Unreadable("no standard cells")
        slvt = [inst for inst in cells if inst.getMaster().getName().endswith("_SL")]
        percent = 100 * len(slvt) / len(cells)
        self.result("slvt_share", percent <= SLVT_SHARE,
                    f"{len(slvt)} of {len(cells)} standard cells are SLVT ({percent:.1f}%), limit {SLVT_SHARE}%")

    # clock insertion and skew
    def routed(self):
        nets = [net for net in self.block.getNets()
                if net.getSigType() not in ("POWER", "GROUND") and net.getITermCount() + net.getBTermCount() > 1]
        wired = sum(1 for net in nets if net.getWire() is not None)
        return bool(nets) and wired > len(nets) / 2

    # evalTclString hands back an error's message as if it were a result, so every command runs under catch.
    def tcl(self, command):
        status = self.design.evalTclString(f"catch {{{command}}} ::target_result")
        result = self.design.evalTclString("set ::target_result")
        if status != "0":
            raise Unreadable(f"{command.split()[0]}: {result}")
        return result

    def clocks(self):
        os.environ.setdefault("FLOW_BUILD", str(ROOT / "build" / "flow"))
        self.tcl(f"source {{{ROOT / 'flow' / 'open.tcl'}}}")
        self.tcl(f"set_thread_count {THREADS}")
        self.tcl("set ::clock_tree_built 1")
        self.tcl("read_timing slow")
        self.tcl("read_constraints")

        # The on-chip variation derates are taken out, so the figures are the tree's own. Path slack keeps them.
        self.tcl("unset_timing_derate")

        if self.spef_path:
            if not Path(self.spef_path).is_file():
                raise Unreadable(f"{self.spef_path} does not exist")
            self.tcl(f"read_spef {{{self.spef_path}}}")
            source = f"parasitics from {self.spef_path}"
        elif self.routed():
            # OpenRCX keeps its extraction to itself, so it goes through a SPEF file into the timer.
            rules = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "rcx_patterns.rules"
            with tempfile.TemporaryDirectory() as folder:
                spef = Path(folder) / "extracted.spef"
                self.tcl("define_process_corner -ext_model_index 0 X")
                self.tcl(f"extract_parasitics -ext_model_file {{{rules}}}")
                self.tcl(f"write_spef {{{spef}}}")
                self.tcl(f"read_spef {{{spef}}}")
            source = "parasitics extracted from the routes"
        else:
            self.tcl("estimate_parasitics -placement")
            source = "parasitics estimated from placement"

        arrivals = {}
        for line in self.tcl(ARRIVALS).splitlines():
            fields = line.split(None, 3)
            if len(fields) != 4:
                raise Unreadable(f"arrival not understood: {line}")
            clock, time, master, pin = fields

            # a register on the falling edge would need its fall arrival, which is not read
            if master not in self.macro_masters and not RISING_SINKS.match(master):
                raise Unreadable(f"{pin} belongs to {master}, whose clock edge is not known here")
            arrivals.setdefault(clock, {})[pin] = float(time)

        faults = []
        figures = []
        for clock, (insertion_limit, skew_limit) in CLOCK_LIMITS.items():
            pins = arrivals.get(clock)
            if not pins:
                raise Unreadable(f"{clock} reaches no register")
            latest = max(pins, key=pins.get)
            earliest = min(pins, key=pins.get)
            insertion = pins[latest]
            skew = insertion - pins[earliest]
            print(f"      {clock}: {len(pins)} clock pins, latest {insertion:.1f} ps at {latest}, earliest {pins[earliest]:.1f} ps at {earliest}")
            figures.append(f"{clock} insertion {insertion:.1f} ps (limit {insertion_limit}), skew {skew:.1f} ps (limit {skew_limit})")
            if insertion > insertion_limit or skew > skew_limit:
                faults.append(clock)
        self.result("clock_tree", not faults, f"{'; '.join(figures)}; slow corner, {source}")

    # keep-out
    def wire_boxes(self, net):
        wire = net.getWire()
        if wire is None:
            return []
        boxes = []
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        previous = None
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
                previous = None
            elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                x, y = decoder.getPoint()[:2]
                if previous is not None and layer is not None:
                    half = layer.getWidth() // 2
                    boxes.append((layer.getName(), min(previous[0], x) - half, min(previous[1], y) - half,
                                  max(previous[0], x) + half, max(previous[1], y) + half))
                previous = (x, y)
            elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
                if via is None or previous is None:
                    raise Unreadable(f"a via on {net.getName()} without a definition or a point")
                box = via.getBBox()
                for via_layer in (via.getBottomLayer(), via.getTopLayer()):
                    boxes.append((via_layer.getName(), previous[0] + box.xMin(), previous[1] + box.yMin(),
                                  previous[0] + box.xMax(), previous[1] + box.yMax()))
                layer = decoder.getLayer()
            elif op == odb.dbWireDecoder.RECT:
                if previous is None or layer is None:
                    raise Unreadable(f"a patch on {net.getName()} without a point")
                boxes.append((layer.getName(), *self.patch(wire, decoder.getJunctionId(), previous)))
        return boxes

    # The decoder's getRect has no Python binding, so a patch's four offsets from its point are read from the
    # wire's own entries: the patch entry and the three operands after it.
    @staticmethod
    def patch(wire, entry, point):
        if entry + 3 >= wire.length() or any(wire.getOpcode(entry + k) & 0x1F != WIRE_OPERAND for k in (1, 2, 3)):
            raise Unreadable(f"a patch on {wire.getNet().getName()} that cannot be read")
        x0, y0, x1, y1 = (wire.getData(entry + k) for k in range(4))
        return point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1

    def keepout_targets(self):
        box = self.keepout_box()
        label = f"({self.um(box[0]):.1f}, {self.um(box[1]):.1f}) to ({self.um(box[2]):.1f}, {self.um(box[3]):.1f}) um"
        cells = [inst.getName() for inst in self.block.getInsts()
                 if inst.isPlaced() and self.overlaps(box, *self.rect(inst.getBBox()))]

        shapes = []
        for net in self.block.getNets():
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if self.keepout_layers(sbox) and self.overlaps(box, *self.rect(sbox)):
                        shapes.append(net.getName())
            for layer, *corners in self.wire_boxes(net):
                if layer in KEEPOUT_LAYERS and self.overlaps(box, *corners):
                    shapes.append(net.getName())

        detail = f"{len(cells)} cells and {len(shapes)} M1 to M4 shapes in the keep-out {label}"
        if cells:
            detail += f", first cell {cells[0]}"
        if shapes:
            detail += f", on nets {sorted(set(shapes))[:4]}"
        self.result("keepout", not cells and not shapes, detail)

    # pin sides and order
    def along(self, side, box):
        return (box.xMin() + box.xMax()) // 2 if side in ("north", "south") else (box.yMin() + box.yMax()) // 2

    def pin_targets(self):
        faults = []
        placed = {}
        for bterm in self.block.getBTerms():
            name = bterm.getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            boxes = self.pin_boxes(bterm)
            if not boxes:
                faults.append(f"{name} is not placed")
                continue
            side = self.side(boxes[0])
            want, _ = self.expected_side(name)
            if side != want:
                faults.append(f"{name} on the {side} edge, not {want or 'any planned edge'}")
            placed[name] = (side, self.along(side, boxes[0]))

        buses = {}
        for name, (side, position) in placed.items():
            match = re.fullmatch(r"(.+)\[(\d+)\]", name)
            if match:
                buses.setdefault(match.group(1), []).append((int(match.group(2)), side, position))
        disordered = []
        for bus, bits in sorted(buses.items()):
            bits.sort()
            positions = [position for _, _, position in bits]
            rising = all(a < b for a, b in zip(positions, positions[1:]))
            falling = all(a > b for a, b in zip(positions, positions[1:]))
            if len({side for _, side, _ in bits}) != 1 or not (rising or falling):
                disordered.append(bus)
        if disordered:
            faults.append(f"{len(disordered)} buses out of index order ({', '.join(disordered)})")

        sequences = []
        for half in (0, 1):
            prefix = f"ig{half}_"
            names = sorted((name for name in placed if name.startswith(prefix)), key=lambda name: placed[name][1])
            sequences.append([name[len(prefix):] for name in names])
        if not sequences[0] or sequences[0] != sequences[1]:
            faults.append("ig0 and ig1 pins are not in the same order")

        self.result("pins", not faults,
                    f"{len(placed)} ports on their planned edges, {len(buses)} buses in index order, ig0 and ig1 in one order"
                    if not faults else f"{len(faults)} faults: {'; '.join(faults)}")

    # cell count
    def cell_count(self):
        logic = 0
        for inst in self.standard_cells():
            name = inst.getMaster().getName()
            if not re.match(r"^(BUF|HB|TIE)", name):
                logic += 1
        off = 100 * (logic - PLANNED_CELLS) / PLANNED_CELLS
        self.result("cell_count", abs(off) <= CELL_TOLERANCE,
                    f"{logic} logic cells, {off:+.1f}% from the planned {PLANNED_CELLS}, tolerance {CELL_TOLERANCE}%")

    def run(self):
        self.measure("utilisation", self.utilisation)
        self.measure("slvt_share", self.slvt)
        self.measure("keepout", self.keepout_targets)
        self.measure("pins", self.pin_targets)
        self.measure("cell_count", self.cell_count)
        self.measure("clock_tree", self.clocks)
        print(f"{self.passes} passed, {len(self.failures)} failed")
        return 1 if self.failures else 0


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: target_check.py DB.odb [DB.spef]")
        return 2
    try:
        return Targets(sys.argv[1], sys.argv[2] if len(sys.argv) == 3 else None).run()
    except Unreadable as error:
        print(f"FAIL  unreadable: {error}")
        return 1
    except Exception as error:
        print(f"FAIL  check stopped: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
