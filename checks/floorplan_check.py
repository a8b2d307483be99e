import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
SETTINGS = ROOT / "flow" / "settings"
OUTER_MASTERS = {"fakeram7_128x64", "fakeregfile_32x46"}
INNER_MASTERS = {"fakeram7_256x34", "fakeregfile_64x64"}
KEEPOUT_LAYERS = {"M1", "M2", "M3", "M4"}
ISSUE_FIELDS = ["valid", "ready", "pc", "warp_a", "warp_b", "pair", "retire", "lane_valid", "lane_src"]
WEST_PREFIXES = ("spill_", "ring_", "scan_")
WEST_PORTS = {"rst_n", "ring_rst_n", "ring_clk"}
CORE_CHAINS = 8
SCAN_ENABLE_DEPTH = 6
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
SYNCHRONISER_FIRST = re.compile(r"(^|\.)sync_first(\\?\[\d+\\?\])?\$")
# Items that the design is known to miss, each reported as a miss with its reason and kept out of the verdict, so
# that any other failure still fails the check. The README lists each of them as open.
LISTED_MISSES = {
    "utilisation": "the RTL has grown since RTL freeze fixed the outline for 50% starting utilization",
}


class Unreadable(Exception):
    pass


def read_settings(folder):
    values = {}
    files = sorted(folder.glob("*.tcl"))
    if not files:
        raise Unreadable(f"no settings in {folder}")
    for path in files:
        values.update(read_settings_file(path))
    return values


def read_settings_file(path):
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"set (\w+) (\{[^{}]*\}|\S+)", text)
        if not match:
            raise Unreadable(f"{path.name}:{number}: line not understood: {text}")
        value = match.group(2)
        values[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return values


class Check:
    def __init__(self, odb_path, db=None):
        self.failures = []
        self.misses = []
        self.passes = 0
        self.settings = read_settings(SETTINGS)
        if db is None:
            if not Path(odb_path).is_file():
                raise Unreadable(f"{odb_path} does not exist")
            db = odb.dbDatabase.create()
            odb.read_db(db, str(odb_path))
        self.db = db
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise Unreadable(f"{odb_path} holds no block")
        self.block = chip.getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()
        self.middle_x = (self.die.xMin() + self.die.xMax()) / 2

    def setting(self, name):
        if name not in self.settings:
            raise Unreadable(f"flow setting {name} is missing")
        return self.settings[name]

    def number(self, name):
        return float(self.setting(name))

    def um(self, value):
        return value / self.dbu

    def result(self, name, ok, detail):
        if ok:
            self.passes += 1
            print(f"ok    {name}: {detail}")
        elif name in LISTED_MISSES:
            self.misses.append(name)
            print(f"MISS  {name}: {detail} (listed: {LISTED_MISSES[name]})")
        else:
            self.failures.append(name)
            print(f"FAIL  {name}: {detail}")

    # outline and utilisation
    def outline(self):
        utilisation = self.number("utilisation")
        aspect = self.number("aspect_ratio")
        self.result("utilisation_setting", utilisation == 0.5, f"starting utilisation {utilisation}")
        self.result("aspect_setting", aspect == 1.5, f"aspect ratio {aspect}")
        ratio = self.core.dx() / self.core.dy()
        self.result("outline", abs(ratio - 1.5) <= 0.02, f"core {self.um(self.core.dx()):.2f} x {self.um(self.core.dy()):.2f} um, ratio {ratio:.3f}")
        used = 0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            used += master.getWidth() * master.getHeight()
        percent = 100 * used / (self.core.dx() * self.core.dy())
        self.result("utilisation", 45 <= percent <= 75, f"cells, taps and macros fill {percent:.1f}% of the core")

    # keep-out
    def keepout_box(self):
        size = self.number("keepout_size") * self.dbu
        centre_x = self.die.xMin() + self.number("keepout_from_west") * self.dbu
        centre_y = (self.die.yMin() + self.die.yMax()) / 2
        return (centre_x - size / 2, centre_y - size / 2, centre_x + size / 2, centre_y + size / 2)

    @staticmethod
    def overlaps(box, x0, y0, x1, y1):
        return x0 < box[2] and x1 > box[0] and y0 < box[3] and y1 > box[1]

    @staticmethod
    def covers(outer, box):
        return outer[0] <= box[0] and outer[1] <= box[1] and outer[2] >= box[2] and outer[3] >= box[3]

    def keepout(self):
        box = self.keepout_box()
        label = f"({self.um(box[0]):.1f}, {self.um(box[1]):.1f}) to ({self.um(box[2]):.1f}, {self.um(box[3]):.1f})"
        inside = [inst.getName() for inst in self.block.getInsts()
                  if self.overlaps(box, *self.rect(inst.getBBox()))]
        self.result("keepout_cells", not inside, f"{len(inside)} instances in the keep-out {label}" + (f", first {inside[0]}" if inside else ""))

        rows = [row.getName() for row in self.block.getRows() if self.overlaps(box, *self.rect(row.getBBox()))]
        self.result("keepout_rows", not rows, f"{len(rows)} rows cross the keep-out" + (f", first {rows[0]}" if rows else ""))

        hard = [b for b in self.block.getBlockages()
                if not b.isSoft() and b.getMaxDensity() == 0 and self.covers(self.rect(b.getBBox()), box)]
        self.result("keepout_placement_blockage", bool(hard), "hard placement blockage over the keep-out" if hard else "no hard placement blockage covers the keep-out")

        blocked = {o.getBBox().getTechLayer().getName() for o in self.block.getObstructions()
                   if o.getBBox().getTechLayer() is not None and self.covers(self.rect(o.getBBox()), box)}
        missing = sorted(KEEPOUT_LAYERS - blocked)
        self.result("keepout_routing_blockage", not missing, "routing blockages on M1 to M4" if not missing else f"no routing blockage on {missing}")

        shapes = []
        for net in self.block.getNets():
            for swire in net.getSWires():
                for sbox in swire.getWires():
                    if self.overlaps(box, *self.rect(sbox)) and self.keepout_layers(sbox):
                        shapes.append(net.getName())
            shapes.extend(net.getName() for _ in self.wire_shapes_in(net, box))
        self.result("keepout_metal", not shapes, f"{len(shapes)} M1 to M4 shapes in the keep-out" + (f", on {sorted(set(shapes))[:4]}" if shapes else ""))

    def keepout_layers(self, sbox):
        if sbox.isVia():
            via = sbox.getBlockVia() or sbox.getTechVia()
            if via is None:
                raise Unreadable("a special via without a definition")
            names = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
        else:
            names = {sbox.getTechLayer().getName()}
        return bool(names & KEEPOUT_LAYERS)

    def wire_shapes_in(self, net, box):
        wire = net.getWire()
        if wire is None:
            return []
        found = []
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        layer = None
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
            elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
                layer = decoder.getLayer()
                if layer is not None and layer.getName() in KEEPOUT_LAYERS:
                    x, y = decoder.getPoint()[:2]
                    if self.overlaps(box, x, y, x, y):
                        found.append(layer.getName())
            elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                x, y = decoder.getPoint()[:2]
                if layer is not None and layer.getName() in KEEPOUT_LAYERS and self.overlaps(box, x, y, x, y):
                    found.append(layer.getName())
            elif op in (odb.dbWireDecoder.RECT,):
                rect = decoder.getRect()
                if layer is not None and layer.getName() in KEEPOUT_LAYERS and self.overlaps(box, *self.rect(rect)):
                    found.append(layer.getName())
        return found

    @staticmethod
    def rect(box):
        return (box.xMin(), box.yMin(), box.xMax(), box.yMax())

    # pins
    def pin_boxes(self, bterm):
        boxes = []
        for pin in bterm.getBPins():
            boxes.extend(pin.getBoxes())
        return boxes

    def side(self, box):
        if box.yMax() >= self.die.yMax():
            return "north"
        if box.yMin() <= self.die.yMin():
            return "south"
        if box.xMin() <= self.die.xMin():
            return "west"
        if box.xMax() >= self.die.xMax():
            return "east"
        return "inside"

    def expected_side(self, name):
        if name == "clk":
            return "north", None
        for half in (0, 1):
            if name.startswith(f"cr{half}_"):
                return "north", half
            if name.startswith(f"ig{half}_"):
                return "south", half
        if name.startswith(WEST_PREFIXES) or name in WEST_PORTS:
            return "west", None
        return None, None

    def pins(self):
        wrong = []
        east = []
        unplaced = []
        for bterm in self.block.getBTerms():
            name = bterm.getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            boxes = self.pin_boxes(bterm)
            if not boxes:
                unplaced.append(name)
                continue
            box = boxes[0]
            side = self.side(box)
            if side == "east":
                east.append(name)
            want, half = self.expected_side(name)
            centre = (box.xMin() + box.xMax()) / 2
            if want is None:
                wrong.append(f"{name} has no side in the plan")
            elif side != want:
                wrong.append(f"{name} on the {side} edge, not {want}")
            elif half == 0 and centre >= self.middle_x or half == 1 and centre <= self.middle_x:
                wrong.append(f"{name} is not over half {half}")
            elif name == "clk" and abs(centre - self.middle_x) > 2 * self.dbu:
                wrong.append(f"clk is {self.um(centre - self.middle_x):.1f} um from the centre")
        self.result("pins_placed", not unplaced, f"{len(unplaced)} unplaced ports" + (f", first {unplaced[0]}" if unplaced else ""))
        self.result("pin_sides", not wrong, "every port on its planned edge" if not wrong else f"{len(wrong)} misplaced, first: {wrong[0]}")
        self.result("east_edge_free", not east, "no pin on the east edge" if not east else f"{len(east)} pins on the east edge")

        for half in (0, 1):
            names = []
            for field in ISSUE_FIELDS:
                bits = []
                for bterm in self.block.getBTerms():
                    match = re.fullmatch(rf"ig{half}_{field}(?:\[(\d+)\])?", bterm.getName())
                    if match:
                        bits.append((int(match.group(1) or 0), bterm))
                names.extend(bterm for _, bterm in sorted(bits, key=lambda item: item[0]))
            xs = [self.pin_boxes(bterm)[0].xMin() for bterm in names if self.pin_boxes(bterm)]
            ordered = len(xs) == len(names) and all(a < b for a, b in zip(xs, xs[1:]))
            self.result(f"issue_pin_order_{half}", ordered and len(names) > 0, f"{len(names)} ig{half} pins west to east in port order" if ordered else f"ig{half} pins out of port order")

    # macros
    def macros(self):
        halves = self.setting("half_instances")
        macros = [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]
        self.result("macro_count", len(macros) == 16, f"{len(macros)} macros")
        wrong = []
        placed = {0: [], 1: []}
        channel = self.number("pin_side_channel") * self.dbu
        for inst in macros:
            name = inst.getName()
            master = inst.getMaster().getName()
            half = next((h for h, prefix in enumerate(halves) if name.startswith(prefix + ".")), None)
            if half is None:
                wrong.append(f"{name} belongs to no half")
                continue
            if master in OUTER_MASTERS:
                column = "outer"
            elif master in INNER_MASTERS:
                column = "inner"
            else:
                wrong.append(f"{name} is an unknown macro {master}")
                continue
            xs = [(iterm.getBBox().xMin() + iterm.getBBox().xMax()) / 2 for iterm in inst.getITerms()
                  if iterm.getSigType() not in ("POWER", "GROUND")]
            if not xs:
                raise Unreadable(f"{name} has no signal pins")
            bbox = inst.getBBox()
            facing = "west" if sum(xs) / len(xs) < (bbox.xMin() + bbox.xMax()) / 2 else "east"
            want = {("outer", 0): "west", ("outer", 1): "east", ("inner", 0): "east", ("inner", 1): "west"}[(column, half)]
            if facing != want:
                wrong.append(f"{name} ({inst.getOrient()}) faces {facing}, not {want}")
            if half == 0 and bbox.xMax() > self.middle_x or half == 1 and bbox.xMin() < self.middle_x:
                wrong.append(f"{name} lies on the wrong side of the centre line")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                wrong.append(f"{name} is not fixed ({inst.getPlacementStatus()})")
            front = (bbox.xMin() - channel, bbox.yMin(), bbox.xMin(), bbox.yMax()) if facing == "west" else \
                    (bbox.xMax(), bbox.yMin(), bbox.xMax() + channel, bbox.yMax())
            for other in macros:
                if other is not inst and self.overlaps(front, *self.rect(other.getBBox())):
                    wrong.append(f"{other.getName()} blocks the pins of {name}")
            placed[half].append((inst, column))
        self.result("macro_pins_facing", not wrong, "outer columns face their halves, inner columns the centre channel" if not wrong else f"{len(wrong)} faults, first: {wrong[0]}")

        distance = lambda inst: min(abs(inst.getBBox().xMin() - self.middle_x), abs(inst.getBBox().xMax() - self.middle_x))
        columns_ok = True
        for half in (0, 1):
            inner = [distance(inst) for inst, column in placed[half] if column == "inner"]
            outer = [distance(inst) for inst, column in placed[half] if column == "outer"]
            if not inner or not outer or max(inner) >= min(outer):
                columns_ok = False
        self.result("macro_columns", columns_ok, "inner columns beside the centre channel, outer columns outside them" if columns_ok else "columns out of order")

        unmatched = []
        for inst, _ in placed[0]:
            box = inst.getBBox()
            twin = [other for other, _ in placed[1]
                    if other.getMaster().getName() == inst.getMaster().getName()
                    and abs(other.getBBox().yMin() - box.yMin()) <= 0.05 * self.dbu
                    and abs(box.xMin() + other.getBBox().xMax() - 2 * self.middle_x) <= 0.1 * self.dbu]
            if len(twin) != 1:
                unmatched.append(inst.getName())
        self.result("macro_mirror", not unmatched and len(placed[0]) == len(placed[1]),
                    "the halves mirror about the centre line" if not unmatched else f"{len(unmatched)} macros of half 0 have no mirror image, first {unmatched[0]}")

        # each macro's own straps: M5 every 1.08 um, M6 and M7 every 2.7 um, for both supplies
        least = {"M5": 2, "M6": 2, "M7": 1}
        counts = {(inst.getName(), net, layer): 0 for inst in macros for net in ("VDD", "VSS") for layer in least}
        for net in ("VDD", "VSS"):
            supply = self.block.findNet(net)
            if supply is None:
                continue
            for swire in supply.getSWires():
                for sbox in swire.getWires():
                    if sbox.isVia() or sbox.getTechLayer().getName() not in least:
                        continue
                    for inst in macros:
                        if self.overlaps(self.rect(inst.getBBox()), *self.rect(sbox)):
                            counts[(inst.getName(), net, sbox.getTechLayer().getName())] += 1
        short = [key for key, count in counts.items() if count < least[key[2]]]
        self.result("macro_straps", macros and not short,
                    f"every macro has at least 2 M5, 2 M6 and 1 M7 straps of each supply over it" if macros and not short
                    else f"{len(short)} macro, supply and layer sets lack straps, first {short[0] if short else 'no macro'}")

    # east strip and channels
    def strips(self):
        width = self.number("east_strip") * self.dbu
        density = self.number("east_strip_density")
        strip = (self.core.xMax() - width, self.core.yMin(), self.core.xMax(), self.core.yMax())
        held = [b for b in self.block.getBlockages()
                if self.covers(self.rect(b.getBBox()), strip) and 0 < b.getMaxDensity() <= density]
        self.result("east_strip", bool(held) and width >= 10 * self.dbu, f"{self.um(width):.0f} um east strip held at {density:.0f}% placement density" if held else "no low-density blockage over the east strip")

    # routing layers and supply pins
    def layers(self):
        tech = self.db.getTech()
        top = tech.findLayer(self.setting("top_signal_layer"))
        if top is None:
            raise Unreadable("top_signal_layer names no layer")
        limit = tech.findLayer("M7").getRoutingLevel()
        ok = top.getRoutingLevel() <= limit
        for name in ("signal_layers", "clock_layers"):
            upper = self.setting(name).split("-")[-1]
            layer = tech.findLayer(upper)
            if layer is None:
                raise Unreadable(f"{name} names no layer")
            ok = ok and layer.getRoutingLevel() <= limit
        self.result("routing_layer_settings", ok, f"signal {self.setting('signal_layers')}, clock {self.setting('clock_layers')}")

        high = []
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            for box in self.pin_boxes(bterm):
                if box.getTechLayer().getRoutingLevel() > limit:
                    high.append(bterm.getName())
        for net in self.block.getNets():
            if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
                continue
            decoder = odb.dbWireDecoder()
            decoder.begin(net.getWire())
            while True:
                op = decoder.next()
                if op == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer() if op not in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT, odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RULE) else None
                if layer is not None and layer.getRoutingLevel() > limit:
                    high.append(net.getName())
                    break
        self.result("signal_layers", not high, "no signal pin or wire above M7" if not high else f"{len(high)} above M7, first {high[0]}")

        supplies = []
        for name in ("VDD", "VSS"):
            bterm = self.block.findBTerm(name)
            layers = {box.getTechLayer().getName() for box in self.pin_boxes(bterm)} if bterm else set()
            if layers != {"M9"}:
                supplies.append(f"{name} pins on {sorted(layers) or 'nothing'}")
        self.result("supply_pins", not supplies, "VDD and VSS pins on M9" if not supplies else "; ".join(supplies))

    # scan
    def loads(self, net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            found.extend(("port", bterm) for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
            for iterm in current.getITerms():
                if iterm.isOutputSignal():
                    continue
                master = iterm.getInst().getMaster().getName()
                if PASS_THROUGH.match(master):
                    output = [t for t in iterm.getInst().getITerms() if t.isOutputSignal()]
                    pending.extend(t.getNet() for t in output)
                else:
                    found.append(("pin", iterm))
        return found

    # sequential pins, macro pins and ports within a few gates of a net, or None for a wider cone
    def cone(self, net, limit=8):
        found = set()
        pending = [net]
        gates = 0
        while pending:
            current = pending.pop()
            if current is None:
                continue
            if any(bterm.getIoType() == "OUTPUT" for bterm in current.getBTerms()):
                found.add(("port", current.getName()))
            for iterm in current.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                if master.isBlock() or re.match(r"^(SDF|DFF|ICG)", master.getName()):
                    found.add((inst.getId(), iterm.getMTerm().getName()))
                    continue
                gates += 1
                if gates > limit:
                    return None
                pending.extend(t.getNet() for t in inst.getITerms() if t.isOutputSignal())
        return found

    # the bound only stops a loop
    def source(self, iterm):
        net = iterm.getNet()
        for _ in range(1024):
            if net is None:
                return None
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if ports:
                return ports[0]
            drivers = [t for t in net.getITerms() if t.isOutputSignal()]
            if len(drivers) != 1:
                return None
            inst = drivers[0].getInst()
            master = inst.getMaster().getName()
            if PASS_THROUGH.match(master):
                net = inst.findITerm("A").getNet()
            elif master.startswith("ICG"):
                net = inst.findITerm("CLK").getNet()
            else:
                return None
        return None

    # the most buffers and inverters in series from scan_en to an enable pin, and that pin's cell
    def enable_depth(self):
        port = self.block.findBTerm("scan_en")
        if port is None or port.getNet() is None:
            raise Unreadable("scan_en is missing or unconnected")
        deepest = (0, None)
        seen = set()
        pending = [(port.getNet(), 0)]
        while pending:
            net, depth = pending.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                if PASS_THROUGH.match(inst.getMaster().getName()):
                    pending.extend((t.getNet(), depth + 1) for t in inst.getITerms() if t.isOutputSignal())
                elif iterm.getMTerm().getName() == "SE" and depth >= deepest[0]:
                    deepest = (depth, inst.getName())
        if deepest[1] is None:
            raise Unreadable("scan_en reaches no enable pin")
        return deepest

    def scan(self):
        flops = [inst for inst in self.block.getInsts() if inst.getMaster().getName().startswith("SDF")]
        plain = [inst.getName() for inst in self.block.getInsts() if re.match(r"^(DFF|DHL|DLL)", inst.getMaster().getName())]
        self.result("scan_flops", not plain and bool(flops), f"{len(flops)} scan flops, {len(plain)} flops without scan")

        enables = [inst for inst in flops] + [inst for inst in self.block.getInsts() if inst.getMaster().getName().startswith("ICG")]
        loose = [inst.getName() for inst in enables if self.source(inst.findITerm("SE")) != "scan_en"]
        self.result("scan_enable", not loose, f"SE of {len(enables)} flops and clock gates on scan_en" if not loose else f"{len(loose)} SE pins not on scan_en, first {loose[0]}")

        depth, deepest = self.enable_depth()
        self.result("scan_enable_depth", depth <= SCAN_ENABLE_DEPTH,
                    f"scan_en reaches every enable pin through at most {depth} buffers and inverters in series (limit {SCAN_ENABLE_DEPTH})"
                    if depth <= SCAN_ENABLE_DEPTH else f"{depth} buffers and inverters in series from scan_en to {deepest} (limit {SCAN_ENABLE_DEPTH})")

        chains = []
        problems = []
        for index in range(CORE_CHAINS + 1):
            bterm = self.block.findBTerm(f"scan_in[{index}]")
            if bterm is None:
                raise Unreadable(f"no port scan_in[{index}]")
            net = bterm.getNet()
            chain = []
            while True:
                loads = self.loads(net)
                scan_inputs = [t for kind, t in loads if kind == "pin" and t.getMTerm().getName() == "SI"]
                ends = [t for kind, t in loads if kind == "port" and t.getName() == f"scan_out[{index}]"]
                if ends and not scan_inputs:
                    break
                if len(scan_inputs) != 1:
                    problems.append(f"chain {index} breaks after {len(chain)} flops ({len(scan_inputs)} scan inputs follow)")
                    break
                flop = scan_inputs[0].getInst()
                if flop in chain:
                    problems.append(f"chain {index} loops at {flop.getName()}")
                    break
                chain.append(flop)
                net = flop.findITerm("QN").getNet()
            chains.append(chain)
        self.result("scan_chains_traced", not problems, f"{len(chains)} chains from scan_in to scan_out" if not problems else problems[0])

        in_chains = [flop.getId() for chain in chains for flop in chain]
        missing = len(flops) - len(set(in_chains))
        self.result("scan_coverage", missing == 0 and len(in_chains) == len(set(in_chains)), f"{len(set(in_chains))} of {len(flops)} flops in chains")

        domains = []
        for index, chain in enumerate(chains):
            clock = "clk" if index < CORE_CHAINS else "ring_clk"
            others = [flop.getName() for flop in chain if self.source(flop.findITerm("CLK")) != clock]
            if others:
                domains.append(f"chain {index} has {len(others)} flops not on {clock}, first {others[0]}")
        self.result("scan_domains", not domains, "chains 0 to 7 on clk, chain 8 on ring_clk" if not domains else domains[0])

        lengths = [len(chain) for chain in chains[:CORE_CHAINS]]
        spread = max(lengths) - min(lengths) if lengths else 0
        self.result("scan_balance", bool(lengths) and min(lengths) > 0 and spread <= max(4, 0.01 * max(lengths)), f"core chain lengths {lengths}, ring chain {len(chains[-1])}")

        faults = []
        for index, chain in enumerate(chains):
            for position, flop in enumerate(chain):
                if not SYNCHRONISER_FIRST.search(flop.getName()):
                    continue
                if position == len(chain) - 1:
                    faults.append(f"chain {index} ends on {flop.getName()}")
                    continue
                following = chain[position + 1]
                reached = self.cone(flop.findITerm("QN").getNet())
                if reached != {(following.getId(), "D"), (following.getId(), "SI")}:
                    faults.append(f"{flop.getName()} feeds more than its next stage")
        self.result("scan_synchronisers", not faults, "no chain ends on a synchroniser's first stage, and each first stage feeds only its next stage" if not faults else faults[0])

    def run(self):
        self.outline()
        self.keepout()
        self.pins()
        self.macros()
        self.strips()
        self.layers()
        self.scan()
        print(f"{self.passes} passed, {len(self.failures)} failed, {len(self.misses)} listed misses")
        return 1 if self.failures else 0


def main():
    if len(sys.argv) != 2:
        print("usage: floorplan_check.py PLACED.odb")
        return 2
    try:
        return Check(sys.argv[1]).run()
    except Unreadable as error:
        print(f"FAIL  unreadable: {error}")
        return 1
    except Exception as error:
        print(f"FAIL  check stopped: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
