#!/usr/bin/env python3
"""Scan chains of the chip's netlists, traced from HOST_D to TX_D through SCD pins"""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
GROUPS = 4
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
PORT = re.compile(r"\b(input|output|inout)\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.nets = set()
        self.instances = []


class Instance:
    def __init__(self, cell, name, span):
        self.cell = cell
        self.name = name
        self.span = span
        self.pins = {}
        self.pin_spans = {}


# Structural Verilog as written by OpenROAD: declarations and cell instances, nothing else
# Names keep their escape, so that an escaped "\a[3]" stays apart from bit 3 of the bus "a".
def parse_netlist(path):
    text = Path(path).read_text()
    tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(text)]
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token[0] != expected:
            raise SyntaxError(f"{path}: expected '{expected}' at offset {token[1]}, found '{token[0]}'")
        position += 1
        return token

    def expression(module):
        token = tokens[position][0]
        if token == "{":
            take("{")
            bits = []
            while True:
                bits.extend(expression(module))
                if take()[0] == "}":
                    return bits
        if token == ")":
            return []
        name = take()[0]
        if tokens[position][0] == "[":
            take("[")
            index = take()[0]
            take("]")
            return [f"{name}[{index}]"]
        if re.match(r"\d+'", name):
            return [f"const:{name}"]
        if name in module.widths:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    while position < len(tokens):
        take("module")
        module = Module(take()[0])
        take("(")
        while take()[0] != ")":
            pass
        take(";")
        while tokens[position][0] != "endmodule":
            keyword = tokens[position][0]
            if keyword in ("input", "output", "inout", "wire"):
                take()
                width = None
                if tokens[position][0] == "[":
                    take("[")
                    msb = int(take()[0])
                    take(":")
                    lsb = int(take()[0])
                    take("]")
                    width = (msb, lsb)
                while True:
                    name = take()[0]
                    if width:
                        module.widths[name] = width
                    if keyword != "wire":
                        module.ports.append(name)
                        module.directions[name] = keyword
                    if width:
                        step = -1 if width[0] >= width[1] else 1
                        module.nets.update(f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step))
                    else:
                        module.nets.add(name)
                    if take()[0] == ";":
                        break
                continue
            # An assign joins two nets, so it is kept as a buffer
            if keyword == "assign":
                start = take()
                target = expression(module)
                take("=")
                source = expression(module)
                take(";")
                if len(target) != len(source):
                    raise SyntaxError(f"{path}: assign of unequal widths at offset {start[1]}")
                for index, (bit_target, bit_source) in enumerate(zip(target, source)):
                    instance = Instance("assign", f"assign:{start[1]}:{index}", None)
                    instance.pins = {"A": [bit_source], "X": [bit_target]}
                    module.instances.append(instance)
                continue
            cell = take()[0]
            name_token = take()
            instance = Instance(cell, name_token[0], (name_token[1], name_token[2]))
            take("(")
            while tokens[position][0] != ")":
                take(".")
                pin = take()[0]
                open_token = take("(")
                instance.pins[pin] = expression(module)
                close_token = take(")")
                instance.pin_spans[pin] = (open_token[2], close_token[1])
                if tokens[position][0] == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append(instance)
        take("endmodule")
        modules[module.name] = module
    return text, modules


# Pin directions of the cell models
def cell_directions(paths):
    directions = {"assign": {"A": "input", "X": "output"}}
    for path in paths:
        text = Path(path).read_text()
        for body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, content = body
            pins = directions.setdefault(name, {})
            for kind, msb, lsb, pin in PORT.findall(content):
                if msb:
                    step = -1 if int(msb) >= int(lsb) else 1
                    for bit in range(int(msb), int(lsb) + step, step):
                        pins[f"{pin}[{bit}]"] = kind
                else:
                    pins[pin] = kind
    return directions


class Design:
    """The top with its four copies flattened into one graph of nets and pins"""

    def __init__(self, top, group, directions):
        self.directions = directions
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.top_ports = top.directions
        self.port_nets = {}
        self.add(top, "", {})
        copies = [instance for instance in top.instances if instance.cell == group.name]
        if sorted(copy.name for copy in copies) != [f"u_group{index}" for index in range(GROUPS)]:
            raise ValueError("the top netlist must hold u_group0 to u_group3 as instances of channel_group")
        for copy in copies:
            aliases = {}
            for port, bits in copy.pins.items():
                width = group.widths.get(port)
                names = [port] if width is None else [
                    f"{port}[{bit}]" for bit in range(width[0], width[1] + (-1 if width[0] >= width[1] else 1),
                                                      -1 if width[0] >= width[1] else 1)]
                if len(names) != len(bits):
                    raise ValueError(f"{copy.name}.{port}: {len(bits)} bits connected to a {len(names)}-bit port")
                aliases.update(zip(names, bits))
                self.port_nets.update(((copy.name, name), bit) for name, bit in zip(names, bits))
            self.add(group, copy.name + "/", aliases)

    def add(self, module, prefix, aliases):
        for instance in module.instances:
            if instance.cell == "channel_group":
                continue
            path = prefix + instance.name
            pins = {}
            for pin, bits in instance.pins.items():
                names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
                for name, net in zip(names, bits):
                    net = aliases.get(net, prefix + net)
                    pins[name] = net
                    kind = self.direction(instance.cell, name)
                    if kind == "output":
                        if net in self.drivers:
                            raise ValueError(f"net {net} has two drivers")
                        self.drivers[net] = (path, name)
                    else:
                        self.loads.setdefault(net, []).append((path, name))
            self.cells[path] = (instance.cell, pins)

    def direction(self, cell, pin):
        pins = self.directions.get(cell)
        if pins is None:
            raise ValueError(f"no model for cell {cell}")
        if pin not in pins:
            raise ValueError(f"cell {cell} has no pin {pin}")
        return pins[pin]


def is_scan_flop(cell):
    return re.match(r"sg13g2_sdf", cell) is not None


def is_latch(cell):
    return re.match(r"sg13g2_dl[hl]", cell) is not None


def is_buffer(cell):
    return cell == "assign" or re.match(r"sg13g2_(buf|dlygate)", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_inv_", cell) is not None


class Tracer:
    def __init__(self, design):
        self.design = design
        self.errors = []
        self.pad_nets = {}
        for path, (cell, pins) in design.cells.items():
            if cell == "sg13g2_IOPadIn":
                self.pad_nets[pins["pad"]] = pins["p2c"]

    # Source of a net back through buffers and inverters, and its parity
    def source(self, net):
        inverted = False
        while net in self.design.drivers:
            path, pin = self.design.drivers[net]
            cell, pins = self.design.cells[path]
            if is_buffer(cell):
                net = pins["A"]
            elif is_inverter(cell):
                net = pins["A"]
                inverted = not inverted
            else:
                return net, inverted, path
        return net, inverted, None

    # Level of a net in shift, where TEST_MODE, SCAN_EN and RESET_N are 1; None when it is not a constant
    def level(self, net):
        root, inverted, path = self.source(net)
        value = None
        if root.startswith("const:"):
            value = int(root[-1]) if root[-1] in "01" else None
        elif path is not None:
            cell, pins = self.design.cells[path]
            if cell == "sg13g2_tiehi":
                value = 1
            elif cell == "sg13g2_tielo":
                value = 0
            elif cell == "sg13g2_IOPadIn" and pins["pad"] in ("TEST_MODE", "SCAN_EN", "RESET_N"):
                value = 1
        return None if value is None else value ^ inverted

    # Clock of a sequential cell back to its pad, through the tree, the clock gates and the clock muxes
    def clock(self, net, where):
        inverted = False
        while True:
            if net in self.design.drivers:
                path, pin = self.design.drivers[net]
                cell, pins = self.design.cells[path]
            else:
                self.errors.append(f"{where}: clock net {net} has no driver")
                return None
            if is_buffer(cell):
                net = pins["A"]
            elif is_inverter(cell):
                net = pins["A"]
                inverted = not inverted
            elif cell in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
                forced = self.level(pins["GATE"]) == 1 or (cell == "sg13g2_slgcp_1" and self.level(pins["SCE"]) == 1)
                if not forced:
                    self.errors.append(f"{where}: clock gate {path} is not forced open in shift")
                net = pins["CLK"]
            elif cell.startswith("sg13g2_mux2_"):
                select = self.level(pins["S"])
                if select is None:
                    self.errors.append(f"{where}: clock mux {path} has no fixed select in shift")
                    return None
                net = pins["A1"] if select else pins["A0"]
            elif cell == "sg13g2_IOPadIn":
                if pins["pad"] != "SCAN_CLK":
                    self.errors.append(f"{where}: clocked from pad {pins['pad']} in shift, not SCAN_CLK")
                    return None
                return inverted
            else:
                self.errors.append(f"{where}: clock comes from {cell} {path}")
                return None

    # Chain elements that take a net: scan inputs, latch inputs and the TX pads, through buffers and test muxes
    def stops(self, net, passed):
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            passed.add(net)
            for path, pin in self.design.loads.get(net, []):
                cell, pins = self.design.cells[path]
                if is_scan_flop(cell) and pin == "SCD":
                    found.append((path, inverted))
                elif is_latch(cell) and pin == "D":
                    found.append((path, inverted))
                elif cell == "sg13g2_IOPadOut16mA":
                    found.append((path, inverted))
                elif is_buffer(cell):
                    pending.append((pins["X"], inverted))
                elif is_inverter(cell):
                    pending.append((pins["Y"], not inverted))
                elif cell.startswith("sg13g2_mux2_") and pin in ("A0", "A1"):
                    if self.level(pins["S"]) == (1 if pin == "A1" else 0):
                        pending.append((pins["X"], inverted))
                elif cell.startswith(("sg13g2_and2_", "sg13g2_nand2_")) and pin in ("A", "B"):
                    # The copies' scan inputs are HOST_D gated by the scan enable, which is high in shift;
                    # synthesis and repair give the AND as an AND or as a NAND and an inverter
                    if self.level(pins["B" if pin == "A" else "A"]) == 1:
                        if cell.startswith("sg13g2_and2_"):
                            pending.append((pins["X"], inverted))
                        else:
                            pending.append((pins["Y"], not inverted))
        return found

    def trace(self, chain):
        elements = []
        start = self.pad_nets.get(f"HOST_D[{chain}]")
        if start is None:
            self.errors.append(f"chain {chain}: no input pad on HOST_D[{chain}]")
            return None
        net = start
        inverted = False
        visited = set()
        passed = set()
        while True:
            found = self.stops(net, passed)
            if len(found) != 1:
                last = elements[-1]["path"] if elements else f"HOST_D[{chain}]"
                what = "reaches no scan input or TX pad" if not found else \
                    "forks to " + ", ".join(path for path, _ in found[:4])
                self.errors.append(f"chain {chain}: the output of {last} {what}")
                return None
            path, flipped = found[0]
            inverted ^= flipped
            if path in visited:
                self.errors.append(f"chain {chain}: loops back to {path}")
                return None
            visited.add(path)
            cell, pins = self.design.cells[path]
            if cell == "sg13g2_IOPadOut16mA":
                if self.design.top_ports.get("TX_D") != "output" or pins.get("pad") != f"TX_D[{chain}]":
                    self.errors.append(f"chain {chain}: leaves on {pins.get('pad')} instead of TX_D[{chain}]")
                    return None
                break
            element = {"path": path, "cell": cell}
            if is_scan_flop(cell):
                element["kind"] = "flop"
                if self.level(pins["SCE"]) != 1:
                    self.errors.append(f"chain {chain}: {path} has SCE not held by SCAN_EN")
                clock = self.clock(pins["CLK"], path)
                element["edge"] = "fall" if clock else "rise"
            else:
                element["kind"] = "latch"
                gate = "GATE" if "GATE" in pins else "GATE_N"
                clock = self.clock(pins[gate], path)
                element["open"] = "high" if (clock is False) == (gate == "GATE") else "low"
            if clock is None:
                return None
            elements.append(element)
            if "Q" not in pins:
                self.errors.append(f"chain {chain}: {path} has no Q connection")
                return None
            net = pins["Q"]
        if inverted:
            self.errors.append(f"chain {chain}: the path from HOST_D to TX_D inverts the data")
            return None
        copy = f"u_group{chain // 2}"
        for port in (f"scan_in[{chain % 2}]", f"scan_out[{chain % 2}]"):
            if self.design.port_nets.get((copy, port)) not in passed:
                self.errors.append(f"chain {chain}: does not pass {copy}.{port}")
        return elements


# Shift delay of a chain in SCAN_CLK cycles, from ideal elements and the bench's timing in ns: a 40 ns period with
# rising edges at 20 and falling edges at 0, each bit applied at 5 and the output read at 15. A bit that reaches a
# flop at time t is taken at the flop's first edge after t, and a latch passes it at once while it is open.
def shift_cycles(elements):
    time = 5
    for element in elements:
        if element["kind"] == "flop":
            phase = 20 if element["edge"] == "rise" else 0
            time += (phase - time) % 40 or 40
        else:
            opening = 0 if element["open"] == "low" else 20
            if (time - opening) % 40 >= 20:
                time += (opening - time) % 40
    return -((15 - time) // 40)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("group")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut", type=int, help="bypass one flop of this chain's top segment in the copies written")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    directions = cell_directions(arguments.models)
    top_text, top_modules = parse_netlist(arguments.top)
    group_text, group_modules = parse_netlist(arguments.group)
    top = top_modules.get("tuberose")
    group = group_modules.get("channel_group")
    if top is None or group is None:
        print("SCAN FAIL the netlists must hold the modules tuberose and channel_group")
        return 1

    design = Design(top, group, directions)
    tracer = Tracer(design)
    chains = [tracer.trace(chain) for chain in range(CHAINS)]
    failed = bool(tracer.errors)

    # Every scan flop must be on a chain, and on one only
    scan_flops = {path for path, (cell, _) in design.cells.items() if is_scan_flop(cell)}
    chained = [element["path"] for elements in chains if elements for element in elements
               if element["kind"] == "flop"]
    if len(chained) != len(set(chained)):
        tracer.errors.append("a scan flop is on two chains")
    if not failed:
        missing = sorted(scan_flops - set(chained))
        if missing:
            tracer.errors.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    top_flops = sum(1 for instance in top.instances if is_scan_flop(instance.cell))
    group_flops = sum(1 for instance in group.instances if is_scan_flop(instance.cell))
    print(f"scan flops: {top_flops} in tuberose, {group_flops} in channel_group, "
          f"{top_flops + GROUPS * group_flops} in the chip, among {len(design.cells)} cell instances")

    lengths = []
    print(f"{'chain':>5} {'top':>6} {'copy':>6} {'flops':>6} {'falling':>8} {'latches':>8} {'cycles':>7}")
    for chain, elements in enumerate(chains):
        if elements is None:
            lengths.append(None)
            print(f"{chain:>5} broken")
            continue
        flops = [element for element in elements if element["kind"] == "flop"]
        in_copy = sum(1 for element in flops if element["path"].startswith(f"u_group{chain // 2}/"))
        elsewhere = [element["path"] for element in flops if "/" in element["path"]
                     and not element["path"].startswith(f"u_group{chain // 2}/")]
        if elsewhere:
            tracer.errors.append(f"chain {chain}: passes {elsewhere[0]}, outside u_group{chain // 2}")
        if in_copy == 0:
            tracer.errors.append(f"chain {chain}: does not pass u_group{chain // 2}")
        falling = sum(1 for element in flops if element["edge"] == "fall")
        latches = len(elements) - len(flops)
        cycles = shift_cycles(elements)
        lengths.append(cycles)
        print(f"{chain:>5} {len(flops) - in_copy:>6} {in_copy:>6} {len(flops):>6} {falling:>8} {latches:>8} "
              f"{cycles:>7}")

    for error in tracer.errors:
        print(f"SCAN FAIL {error}")

    # Netlists for the simulation
    # OpenROAD may give an instance the name of a net, which Verilog forbids, so such instances are renamed in the
    # copies that the simulation reads.
    top_edits = [(instance.span, renamed_instance(instance.name)) for instance in top.instances
                 if instance.name in top.nets or instance.name in top.widths]
    group_edits = [(instance.span, renamed_instance(instance.name)) for instance in group.instances
                   if instance.name in group.nets or instance.name in group.widths]
    renamed = len(top_edits) + len(group_edits)
    if renamed:
        print(f"warning: {renamed} instances share their name with a net; renamed for the simulation")

    if arguments.cut is not None:
        elements = chains[arguments.cut]
        if elements is None:
            print(f"SCAN ERROR chain {arguments.cut} cannot be cut, it is already broken")
            return 2
        # A rising-edge flop of the top segment with two more ahead of it, so that the bypass costs a cycle
        def top_flop(index):
            return index >= 0 and elements[index]["kind"] == "flop" and elements[index]["edge"] == "rise" \
                and "/" not in elements[index]["path"]
        targets = [index for index in range(len(elements)) if all(top_flop(index - step) for step in range(3))]
        if not targets:
            print("SCAN ERROR no flop of the top segment to cut")
            return 2
        target = targets[len(targets) // 2]
        victim = elements[target]["path"]
        source_net = design.cells[elements[target - 2]["path"]][1]["Q"]
        instance = next(instance for instance in top.instances if instance.name == victim)
        top_edits.append((instance.pin_spans["SCD"], verilog_name(source_net)))
        print(f"cut: chain {arguments.cut} bypasses {elements[target - 1]['path']}, "
              f"{victim} takes its scan input from {source_net}")

    (out / "tuberose.v").write_text(apply_edits(top_text, top_edits))
    (out / "channel_group.v").write_text(apply_edits(group_text, group_edits))

    if tracer.errors:
        return 1
    longest = max(lengths)
    (out / "lengths.txt").write_text(
        " ".join(f"+length{chain}={length}" for chain, length in enumerate(lengths)) +
        f" +cycles={longest + 512}\n")
    print("scan trace PASS")
    return 0


def verilog_name(net):
    return net + " " if net.startswith("\\") else net


def renamed_instance(name):
    return name + "_cell " if name.startswith("\\") else name + "_cell"


def apply_edits(text, edits):
    pieces = []
    position = 0
    for (start, end), replacement in sorted(edits):
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, SyntaxError, ValueError, KeyError) as error:
        print(f"SCAN ERROR {error!r}")
        sys.exit(2)
