import argparse
import re
import sys
from pathlib import Path

CORE_CHAINS = 8
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {"wire", "logic", "reg", "signed", "input", "output", "inout"}


class Unreadable(Exception):
    pass


def tokens_of(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_models(paths):
    """Pin directions of every module, and the names of the modules that hold an edge-triggered register."""
    directions = {}
    registers = set()
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            name, body = match.groups()
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;,)]*)", body):
                words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", declaration.group(2)))
                words = [word for word in words if word not in KEYWORDS]
                if words:
                    pins[words[-1]] = declaration.group(1)
            directions[name] = pins
            if re.search(r"always\s*@\s*\(\s*(posedge|negedge)", body):
                registers.add(name)
    return directions, registers


def read_netlist(path):
    tokens = tokens_of(path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable("netlist ends early")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise Unreadable(f"netlist: '{expected}' expected, '{token}' found near token {position}")
        return token

    def net_list():
        if tokens[position] == ")":
            return []
        if tokens[position] != "{":
            return [take()]
        take("{")
        nets = [take()]
        while tokens[position] == ",":
            take(",")
            nets.append(take())
        take("}")
        return nets

    take("module")
    top = take()
    while take() != ";":
        pass

    ports = {}
    instances = {}
    aliases = {}
    while True:
        head = take()
        if head == "endmodule":
            break
        if head in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            names = [take()]
            while tokens[position] == ",":
                take(",")
                names.append(take())
            take(";")
            if head != "wire":
                for name in names:
                    if width is None:
                        ports[name] = head
                    else:
                        for bit in range(min(width), max(width) + 1):
                            ports[f"{name}[{bit}]"] = head
            continue
        if head == "assign":
            target = take()
            take("=")
            source = take()
            take(";")
            aliases[target] = source
            continue
        cell = head
        name = take()
        take("(")
        pins = {}
        while tokens[position] != ")":
            take(".")
            pin = take()
            take("(")
            pins[pin] = net_list()
            take(")")
            if tokens[position] == ",":
                take(",")
        take(")")
        take(";")
        if name in instances:
            raise Unreadable(f"netlist: instance {name} appears twice")
        instances[name] = (cell, pins)
    return top, ports, instances, aliases


class Netlist:
    def __init__(self, netlist_path, model_paths, cell_path):
        directions, _ = read_models(model_paths)
        cell_directions, self.flop_cells = read_models([cell_path])
        directions.update(cell_directions)
        self.top, self.ports, self.instances, self.aliases = read_netlist(netlist_path)

        self.drivers = {}
        self.problems = []
        for name, (cell, pins) in self.instances.items():
            if cell not in directions:
                raise Unreadable(f"no model for cell {cell} ({name})")
            for pin, nets in pins.items():
                if pin not in directions[cell]:
                    raise Unreadable(f"cell {cell} has no pin {pin} ({name})")
                if directions[cell][pin] != "output":
                    continue
                for net in nets:
                    self.add_driver(net, (name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.add_driver(port, ("port", port))
        for target, source in self.aliases.items():
            self.add_driver(target, ("assign", source))

    def add_driver(self, net, driver):
        if net in self.drivers:
            self.problems.append(f"net {net} has two drivers")
        self.drivers[net] = driver

    def net_of(self, instance, pin):
        nets = self.instances[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def source(self, net):
        """Follows a net back through buffers and inverters: (driver, pin, inversions)."""
        inversions = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return None, net, inversions
            instance, pin = driver
            if instance == "port":
                return "port", pin, inversions
            if instance == "assign":
                net = pin
                continue
            cell = self.instances[instance][0]
            if not (PASS_THROUGH.match(cell) and pin == "Y"):
                return instance, pin, inversions
            if INVERTING.match(cell):
                inversions += 1
            net = self.net_of(instance, "A")
        return None, net, inversions

    def clock_root(self, instance):
        net = self.net_of(instance, "CLK")
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return None
            source, pin = driver
            if source == "port":
                return pin
            if source == "assign":
                net = pin
                continue
            cell = self.instances[source][0]
            if PASS_THROUGH.match(cell) and pin == "Y":
                net = self.net_of(source, "A")
            elif CLOCK_GATE.match(cell) and pin == "GCLK":
                net = self.net_of(source, "CLK")
            else:
                return None
        return None


def trace_chain(netlist, index):
    """Flops from scan_in to scan_out, and the chain's inversion parity, or the reason it was not found."""
    chain = []
    driver, pin, parity = netlist.source(f"scan_out[{index}]")
    while driver != "port":
        if driver is None:
            return None, 0, f"the path back from scan_out[{index}] ends on undriven net {pin}"
        cell = netlist.instances[driver][0]
        if cell not in netlist.flop_cells:
            return None, 0, f"the path back from scan_out[{index}] ends on {cell} {driver} pin {pin}"
        if driver in chain:
            return None, 0, f"chain {index} loops at {driver}"
        chain.append(driver)
        if pin == "QN":
            parity += 1
        elif pin != "Q":
            return None, 0, f"chain {index} leaves {driver} through pin {pin}"
        driver, pin, inversions = netlist.source(netlist.net_of(driver, "SI"))
        parity += inversions
    if pin != f"scan_in[{index}]":
        return None, 0, f"chain {index} starts at port {pin}"
    chain.reverse()
    return chain, parity % 2, None


def write_header(path, chains):
    lengths = ", ".join(str(len(chain)) if chain is not None else "-1" for chain, _, _ in chains)
    parities = ", ".join(str(parity) for _, parity, _ in chains)
    Path(path).write_text(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_PARITY [CHAINS] = '{{{parities}}};\n"
    )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cells", required=True, help="cell models written from the Liberty files")
    parser.add_argument("--models", nargs="*", default=[], help="other models (clock gate, macros)")
    parser.add_argument("--header", required=True)
    parser.add_argument("--list", required=True, help="flops of each chain, in shift order")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, arguments.models, arguments.cells)
    except (Unreadable, OSError) as error:
        print(f"trace: {error}")
        return 1

    problems = list(netlist.problems)
    scan_inputs = sorted(port for port in netlist.ports if port.startswith("scan_in["))
    count = len(scan_inputs)
    if count != CORE_CHAINS + 1:
        problems.append(f"{count} scan inputs, {CORE_CHAINS + 1} expected")

    chains = []
    for index in range(count):
        chain, parity, reason = trace_chain(netlist, index)
        if reason:
            problems.append(reason)
        chains.append((chain, parity, reason))

    # membership and clock of every flop
    flops = {name for name, (cell, _) in netlist.instances.items() if cell in netlist.flop_cells}
    owner = {}
    for index, (chain, _, _) in enumerate(chains):
        expected_clock = "clk" if index < CORE_CHAINS else "ring_clk"
        for flop in chain or []:
            if flop in owner:
                problems.append(f"{flop} is on chains {owner[flop]} and {index}")
            owner[flop] = index
            clock = netlist.clock_root(flop)
            if clock != expected_clock:
                problems.append(f"{flop} on chain {index} is clocked from {clock}, not {expected_clock}")
    missing = sorted(flops - set(owner))
    for flop in missing[:20]:
        problems.append(f"{flop} is on no chain")
    if len(missing) > 20:
        problems.append(f"{len(missing) - 20} more flops are on no chain")

    write_header(arguments.header, chains)
    with open(arguments.list, "w") as listing:
        for index, (chain, parity, _) in enumerate(chains):
            listing.write(f"chain {index} parity {parity}\n")
            for flop in chain or []:
                listing.write(f"  {flop}\n")

    for index, (chain, parity, reason) in enumerate(chains):
        if chain is None:
            print(f"trace: chain {index} not found")
        else:
            print(f"trace: chain {index} length {len(chain)} parity {parity}")
    print(f"trace: {len(flops)} flops, {len(owner)} on chains, {len(missing)} on none")
    for problem in problems[:40]:
        print(f"trace: error: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
