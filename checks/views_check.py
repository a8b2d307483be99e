import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SUPPLIES = {"VDD", "VSS"}
SUPPLY_LAYER = "M9"
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
MACRO = re.compile(r"^fake(ram|regfile)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# write_timing_model sets the derates aside while it times the block, so a model is compared with the block's timing
# without them. Its input checks then agree to rounding, and its output arcs are tables over the load, which read a
# few ps late at the port's load.
TOLERANCE_PS = 2.0
OUTPUT_SETUP_PESSIMISM_PS = 15.0

# A model has one clock-to-output arc, the latest, which also serves hold, so it reads hold at an output later than
# the block's earliest arrival there. It may be optimistic by this much at most.
OUTPUT_HOLD_OPTIMISM_PS = 50.0

# (model minus block, lowest and highest allowed) by port direction and check
BOUNDS = {
    ("input", "setup"): (-TOLERANCE_PS, TOLERANCE_PS),
    ("input", "hold"): (-TOLERANCE_PS, TOLERANCE_PS),
    ("output", "setup"): (-OUTPUT_SETUP_PESSIMISM_PS, TOLERANCE_PS),
    ("output", "hold"): (-TOLERANCE_PS, OUTPUT_HOLD_OPTIMISM_PS),
}

# the kit's own Liberty files give timing groups on some output pins
LIBERTY_NOTE = re.compile(r"^Warning 1212: .*timing group from output port")

# check_setup counts the first stages of the reset synchronisers as unconstrained, since their only timing is the
# set_max_delay from the reset pins
RESET_FIRST_STAGE = re.compile(r"^u_(core|ring)_reset\.sync_first\S*/D$")


class Unreadable(Exception):
    pass


class Check:
    def __init__(self):
        self.failures = 0

    def report(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}")
        if not good:
            self.failures += 1


def names_differ(left, right, left_name, right_name):
    missing = sorted(left - right)
    extra = sorted(right - left)
    parts = []
    if missing:
        parts.append(f"{len(missing)} in {left_name} only ({', '.join(missing[:5])})")
    if extra:
        parts.append(f"{len(extra)} in {right_name} only ({', '.join(extra[:5])})")
    return "; ".join(parts)


def read_lef(path):
    text = path.read_text()
    macro = re.search(r"^MACRO rcu\n(.*?)^END rcu", text, flags=re.S | re.M)
    if not macro:
        raise Unreadable(f"{path.name}: no MACRO rcu")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, flags=re.M)
    if not size:
        raise Unreadable(f"{path.name}: no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, flags=re.S | re.M):
        name, pin_body = match.groups()
        direction = re.search(r"DIRECTION (\w+) ;", pin_body)
        use = re.search(r"USE (\w+) ;", pin_body)
        pins[name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": layer_rects(pin_body),
        }
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, flags=re.S | re.M)
    return {
        "size": (float(size.group(1)), float(size.group(2))),
        "pins": pins,
        "obstructions": layer_rects(obstruction.group(1)) if obstruction else [],
    }


def layer_rects(text):
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, tuple(float(word) for word in words[1:5])))
    return shapes


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", path.read_text(), flags=re.S)
    module = re.search(r"\bmodule\s+rcu\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S)
    if not module:
        raise Unreadable(f"{path.name}: no module rcu")
    header, body = module.groups()
    listed = [name.strip() for name in header.split(",")]
    declared = {}
    buses = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", body,
                                                 flags=re.M):
        if msb:
            buses[name] = (int(msb), int(lsb))
            high, low = max(int(msb), int(lsb)), min(int(msb), int(lsb))
            for bit in range(low, high + 1):
                declared[f"{name}[{bit}]"] = direction
        else:
            declared[name] = direction
    if sorted(listed) != sorted(set(name.split("[")[0] for name in declared)):
        raise Unreadable(f"{path.name}: port list and declarations differ")
    masters = {}
    for master, instance in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, flags=re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        masters[master] = masters.get(master, 0) + 1
    return {"ports": declared, "buses": buses, "order": listed, "masters": masters}


def label_layers():
    lyt = KIT / "KLayout" / "asap7.lyt"
    if not lyt.is_file():
        raise Unreadable(f"no layer map {lyt}")
    found = {}
    for name, layer, datatype in re.findall(r"'(M\d)\.LABEL : (\d+)/(\d+)'", lyt.read_text()):
        found[(int(layer), int(datatype))] = name
    if not found:
        raise Unreadable(f"{lyt.name}: no label layers")
    return found


def read_gds(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "rcu":
        raise Unreadable(f"{path.name}: top cells {[cell.name for cell in tops]}, rcu expected")
    top = tops[0]
    layers = label_layers()
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        metal = layers.get((info.layer, info.datatype))
        if metal is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            position = shape.text.trans.disp
            labels.append((shape.text.string, metal, position.x * layout.dbu, position.y * layout.dbu))
    references = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        references[name] = references.get(name, 0) + instance.size()
    return {"labels": labels, "references": references}


def read_liberty(path):
    text = path.read_text()
    cell = re.search(r'\bcell\s*\(\s*"?rcu"?\s*\)', text)
    if not cell:
        raise Unreadable(f"{path.name}: no cell rcu")
    pins = {}
    for name, direction in re.findall(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text[cell.end():]):
        pins[name] = direction
    return pins


def read_sdc(path):
    text = path.read_text().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def port_sdc(lines, derates):
    """The mode's clocks, case analysis and loads, with every port budget at zero against the clock at its pin."""
    kept = []
    for line in lines:
        command = line.split()[0]
        if command in ("create_clock", "create_generated_clock", "set_propagated_clock", "set_case_analysis",
                       "set_load") or (derates and command == "set_timing_derate"):
            kept.append(line)
        elif command in ("set_input_delay", "set_output_delay"):
            line = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "", line)
            line = re.sub(r"^(set_\w+_delay) [-\d.]+ ", r"\1 0 ", line)
            kept.append(" ".join(line.split()))
    if not any(line.startswith("create_clock") for line in kept):
        raise Unreadable("no clock in the SDC")
    if derates and not any(line.startswith("set_timing_derate") for line in kept):
        raise Unreadable("no derate in the SDC")
    return "\n".join(dict.fromkeys(kept)) + "\n"


def wrapper(netlist):
    lines = [f"module rcu_model ({', '.join(netlist['order'])});"]
    directions = {name.split("[")[0]: direction for name, direction in netlist["ports"].items()}
    for name in netlist["order"]:
        width = f"[{netlist['buses'][name][0]}:{netlist['buses'][name][1]}] " if name in netlist["buses"] else ""
        lines.append(f"  {directions[name]} {width}{name};")
    connections = ", ".join(f".{name}({name})" for name in netlist["order"])
    lines.append(f"  rcu model ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run_timing(side, views, work, mode, corner):
    log = work / f"{side}_{mode}_{corner}.log"
    environment = dict(os.environ, FLOW_HOME=str(KIT.parent.parent), VIEWS_SIDE=side, VIEWS_DIR=str(views),
                       VIEWS_WORK=str(work), VIEWS_MODE=mode, VIEWS_CORNER=corner)
    with open(log, "w") as channel:
        try:
            done = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit",
                                   str(ROOT / "checks" / "views_timing.tcl")],
                                  cwd=ROOT, env=environment, stdout=channel, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            raise Unreadable(f"{log.name}: time-out")
    text = log.read_text()
    if done.returncode != 0 or "timing: done" not in text:
        raise Unreadable(f"{log.name}: sta failed")
    if side == "sdc":
        return [line.strip() for line in text.splitlines()
                if line.strip() and not LIBERTY_NOTE.match(line) and line.strip() != "timing: done"], None
    slacks = {}
    for name, direction, setup, hold in re.findall(r"^slack (\S+) (\w+) (\S+) (\S+)$", text, flags=re.M):
        slacks[name] = (direction, number(setup), number(hold))
    annotation = re.search(r"^annotation (\d+) (\d+) ?(\S*)$", text, flags=re.M)
    if side == "block" and not annotation:
        raise Unreadable(f"{log.name}: no parasitic annotation report")
    unresolved = re.findall(r"spef line \d+, pin (\S+?)(?::\S+)? not found", text)
    return slacks, annotation and (*annotation.groups(), unresolved)


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return None if abs(value) > 1e20 else value


def compare_timing(check, views, work, netlist, modes, corners):
    (work / "rcu_model.v").write_text(wrapper(netlist))
    clocks = {}
    for mode in modes:
        lines = read_sdc(views / f"rcu_{mode}.sdc")
        (work / f"{mode}_block.sdc").write_text(port_sdc(lines, False))
        (work / f"{mode}_model.sdc").write_text(port_sdc(lines, False))
        (work / f"{mode}_derated.sdc").write_text(port_sdc(lines, True))
        clocks[mode] = {name for line in lines if line.startswith("create_clock")
                        for name in re.findall(r"\[get_ports \{?([^}\]]+)\}?\]", line)}
    jobs = [("sdc", mode, "SS") for mode in modes]
    jobs += [(side, mode, corner) for mode in modes for corner in corners for side in ("block", "model", "derated")]
    with ThreadPoolExecutor(max_workers=2) as pool:
        futures = {job: pool.submit(run_timing, job[0], views, work, job[1], job[2]) for job in jobs}
    for mode in modes:
        try:
            lines, _ = futures[("sdc", mode, "SS")].result()
        except Unreadable as error:
            check.report(f"sdc/{mode}", False, str(error))
        else:
            unconstrained = re.compile(r"^Warning: There are \d+ unconstrained endpoints\.$")
            other = [line for line in lines if not unconstrained.match(line) and not RESET_FIRST_STAGE.match(line)]
            check.report(f"sdc/{mode}", not other, f"{'; '.join(other[:4])}" if other else
                         "read alone on the netlist; check_setup finds nothing but the reset synchronisers' first stages")
    for mode in modes:
        for corner in corners:
            item = f"timing/{mode}/{corner}"
            try:
                block, annotation = futures[("block", mode, corner)].result()
                model, _ = futures[("model", mode, corner)].result()
                derated, _ = futures[("derated", mode, corner)].result()
            except Unreadable as error:
                check.report(item, False, str(error))
                continue
            if mode == modes[0]:
                unannotated, loaded, names, unresolved = annotation
                nets = sorted(set(unresolved))
                check.report(f"spef/{corner}", loaded == "0" and not unresolved,
                             f"{unannotated} drivers without parasitics, {loaded} of them with a load"
                             f"{' (' + names + ')' if names else ''}; "
                             f"{len(unresolved)} nodes not found in the netlist" +
                             (f" on {len(nets)} nets ({', '.join(nets[:4])})" if nets else ""))
            good, detail = port_agreement(block, model, clocks[mode], BOUNDS)
            check.report(item, good, detail)
            _, detail = port_agreement(derated, model, clocks[mode], None)
            print(f"NOTE  {item}: against the block's timing with its derates, {detail}")


def port_agreement(block, model, clocks, bounds):
    """Setup and hold slack at every port but the clocks, whose slack covers every register path of their domain."""
    ports = sorted((set(block) | set(model)) - clocks)
    one_sided = [port for port in ports if port not in block or port not in model]
    if one_sided:
        return False, f"{len(one_sided)} ports timed on one side only ({', '.join(one_sided[:5])})"
    ranges = {}
    bad = []
    for port in ports:
        direction = block[port][0]
        for index, kind in ((1, "setup"), (2, "hold")):
            ours, theirs = block[port][index], model[port][index]
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                bad.append(f"{port} {kind}: block {ours}, model {theirs}")
                continue
            difference = theirs - ours
            key = (direction, kind)
            low, high = ranges.get(key, (difference, difference))
            ranges[key] = (min(low, difference), max(high, difference))
            if bounds and not bounds[key][0] <= difference <= bounds[key][1]:
                bad.append(f"{port} {kind}: block {ours:.1f} ps, model {theirs:.1f} ps")
    if not ranges:
        return False, "no port path found"
    summary = ", ".join(f"{direction} {kind} {low:+.1f} to {high:+.1f} ps"
                        for (direction, kind), (low, high) in sorted(ranges.items()))
    if bad:
        return False, f"{len(bad)} port slacks out of bounds: {'; '.join(bad[:4])}; model minus block: {summary}"
    return True, f"{len(ports)} ports, model minus block: {summary}"


def check_set(views, work, modes, corners):
    check = Check()
    expected = ["rcu.lef", "rcu.gds", "rcu.v", "rcu_physical.v"]
    expected += [f"rcu_{corner}.spef" for corner in CORNERS]
    expected += [f"rcu_{mode}.sdc" for mode in MODES]
    expected += [f"rcu_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    missing = [name for name in expected if not (views / name).is_file() or (views / name).stat().st_size == 0]
    check.report("files", not missing, f"missing or empty: {', '.join(missing)}" if missing else
                 f"{len(expected)} views present")
    if missing:
        return check

    lef = read_lef(views / "rcu.lef")
    netlist = read_netlist(views / "rcu.v")
    physical = read_netlist(views / "rcu_physical.v")
    gds = read_gds(views / "rcu.gds")

    signal_pins = {name for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    supply_pins = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    ports = set(netlist["ports"])

    difference = names_differ(signal_pins, ports, "the LEF", "the netlist")
    check.report("lef/pins", not difference, difference or f"{len(signal_pins)} signal pins, as the netlist's ports")
    wrong = sorted(name for name in signal_pins & ports if lef["pins"][name]["direction"] != netlist["ports"][name])
    check.report("lef/directions", not wrong, f"differ on {', '.join(wrong[:5])}" if wrong else "as the netlist's")

    layers = {layer for name in supply_pins for layer, _ in lef["pins"][name]["shapes"]}
    good = supply_pins == SUPPLIES and layers == {SUPPLY_LAYER}
    check.report("lef/supplies", good, f"{', '.join(sorted(supply_pins))} on {', '.join(sorted(layers))}")

    width, height = lef["size"]
    keepout_size = float(settings("keepout_size"))
    centre_x, centre_y = float(settings("keepout_from_west")), height / 2
    keepout = (centre_x - keepout_size / 2, centre_y - keepout_size / 2,
               centre_x + keepout_size / 2, centre_y + keepout_size / 2)
    blocked = sorted({layer for layer, rect in lef["obstructions"]
                      if layer in KEEPOUT_LAYERS and overlap(rect, keepout) > 0})
    check.report("lef/keepout", not blocked,
                 f"obstructions over the keep-out on {', '.join(blocked)}" if blocked else
                 f"{', '.join(KEEPOUT_LAYERS)} open over the keep-out ({keepout[0]:.2f} {keepout[1]:.2f} "
                 f"{keepout[2]:.2f} {keepout[3]:.2f} um)")

    expected_physical = ports | SUPPLIES
    difference = names_differ(ports, set(physical["ports"]) - SUPPLIES, "rcu.v", "rcu_physical.v")
    if not difference and set(physical["ports"]) != expected_physical:
        difference = f"supply ports {sorted(set(physical['ports']) - ports)}"
    check.report("netlist/ports", not difference, difference or
                 f"{len(ports)} ports in both netlists, supplies in rcu_physical.v")
    logic_physical = sum(count for master, count in netlist["masters"].items() if PHYSICAL.match(master))
    physical_cells = sum(count for master, count in physical["masters"].items() if PHYSICAL.match(master))
    logic_cells = sum(count for master, count in netlist["masters"].items() if not PHYSICAL.match(master))
    other_cells = sum(count for master, count in physical["masters"].items() if not PHYSICAL.match(master))
    good = logic_physical == 0 and physical_cells > 0 and logic_cells == other_cells
    check.report("netlist/cells", good, f"rcu.v {logic_cells} cells and {logic_physical} taps, fill and decaps; "
                 f"rcu_physical.v {other_cells} cells and {physical_cells} taps, fill and decaps")

    signal_labels = [label for label in gds["labels"] if label[0] not in SUPPLIES]
    label_names = {label[0] for label in signal_labels}
    difference = names_differ(signal_pins, label_names, "the LEF", "the GDS")
    repeated = len(signal_labels) - len(label_names)
    if not difference and repeated:
        difference = f"{repeated} pins labelled more than once"
    check.report("gds/labels", not difference, difference or f"{len(signal_labels)} signal labels, one for each pin")
    supply_labels = {label[0] for label in gds["labels"]} & SUPPLIES
    check.report("gds/supplies", supply_labels == SUPPLIES, f"labels {', '.join(sorted(supply_labels)) or 'none'}")
    astray = []
    for name, metal, x, y in signal_labels:
        pin = lef["pins"].get(name)
        if pin and not any(layer == metal and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                           for layer, rect in pin["shapes"]):
            astray.append(f"{name} ({metal} {x:.3f} {y:.3f})")
    check.report("gds/positions", not astray, f"{len(astray)} labels off their LEF pin: {', '.join(astray[:4])}"
                 if astray else "every label on its LEF pin, on the same layer")

    netlist_macros = {master: count for master, count in netlist["masters"].items() if MACRO.match(master)}
    gds_macros = {name: count for name, count in gds["references"].items() if MACRO.match(name)}
    good = bool(netlist_macros) and netlist_macros == gds_macros
    check.report("gds/macros", good, f"netlist {sum(netlist_macros.values())}, GDS "
                 f"{sum(gds_macros.values())} macro instances ({', '.join(f'{n} {c}' for n, c in sorted(gds_macros.items()))})")

    for mode in MODES:
        for corner in CORNERS:
            pins = read_liberty(views / f"rcu_{mode}_{corner}.lib")
            difference = names_differ(ports, set(pins) - SUPPLIES, "the netlist", "the Liberty model")
            if not difference:
                wrong = sorted(name for name in ports if pins[name] != netlist["ports"][name])
                difference = f"directions differ on {', '.join(wrong[:5])}" if wrong else ""
            if not difference and set(pins) & SUPPLIES != SUPPLIES:
                difference = f"supplies {', '.join(sorted(set(pins) & SUPPLIES)) or 'none'}"
            check.report(f"liberty/{mode}/{corner}/pins", not difference, difference or
                         f"{len(pins) - len(SUPPLIES)} signal pins as the netlist's ports, and VDD and VSS")

    work.mkdir(parents=True, exist_ok=True)
    compare_timing(check, views, work, netlist, modes, corners)
    return check


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return max(width, 0) * max(height, 0)


def settings(name):
    for path in sorted((ROOT / "flow" / "settings").glob("*.tcl")):
        match = re.search(rf"^set {name} (\S+)$", path.read_text(), flags=re.M)
        if match:
            return match.group(1)
    raise Unreadable(f"no setting {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("--work", type=Path)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    arguments = parser.parse_args()
    views = arguments.views.resolve()
    work = (arguments.work or views.parent / f"{views.name}_check").resolve()
    try:
        check = check_set(views, work, arguments.modes, arguments.corners)
    except (Unreadable, OSError, RuntimeError) as error:
        print(f"FAIL  read: {error}")
        print("VIEWS FAIL")
        return 1
    print(f"VIEWS {'FAIL' if check.failures else 'PASS'} {views}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
