#!/usr/bin/env python3
"""Scan chain trace and shift testbench"""

import argparse
import fnmatch
import os
import random
import re
import sys


class TraceError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = False
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def follower(self):
        """Return (input, output, inverted) for a buffer or inverter, else None."""
        if self.sequential or self.clock_gate:
            return None
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[()\s]", "", self.functions.get(outputs[0], ""))
        if function == inputs[0]:
            return inputs[0], outputs[0], False
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return inputs[0], outputs[0], True
        return None

    def is_scan_flop(self):
        return self.sequential and "SCD" in self.pins and "SCE" in self.pins


def read_liberty(paths):
    cells = {}
    group = re.compile(r'^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(direction|function|state_function|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with open(path) as handle:
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = Cell(name)
                        cells[name] = cell
                        cell_depth = depth
                    elif cell is not None and kind == "pin" and pin is None:
                        pin = name
                        pin_depth = depth
                    elif cell is not None and kind in ("ff", "latch", "statetable"):
                        cell.sequential = True
                    elif cell is not None and kind == "bus":
                        pin = name
                        pin_depth = depth
                else:
                    match = attribute.match(line)
                    if match and cell is not None:
                        key, value = match.groups()
                        value = value.strip()
                        if key == "clock_gating_integrated_cell":
                            cell.clock_gate = True
                        elif pin is not None and key == "direction":
                            cell.pins[pin] = value
                        elif pin is not None:
                            cell.functions[pin] = value
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# Verilog netlist

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise TraceError(f"{path}:{line}: cannot read '{text[position:position + 30].strip()}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return ["1'b1" if (value >> bit) & 1 else "1'b0" for bit in range(31, -1, -1)]
    width_text, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    base = base.lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits += list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b"))
    elif base == "o":
        bits = []
        for digit in digits:
            bits += list(digit * 3) if digit in "xz?" else list(format(int(digit, 8), "03b"))
    else:
        bits = list(format(int(digits), "b"))
    width = int(width_text) if width_text else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return ["1'b" + bit.replace("?", "z") for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, name):
        return self.bits(name)


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if value is None or (expected is not None and value != expected):
            raise TraceError(f"{self.path}: expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def skip_to(self, symbol):
        while self.peek()[1] not in (symbol, None):
            self.index += 1
        self.take(symbol)

    def skip_balanced(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()
            depth += (value == "(") - (value == ")")

    def modules(self):
        found = {}
        while self.peek()[1] is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced()
        if self.peek()[1] == "(":
            self.take()
            direction = None
            bus = None
            while self.peek()[1] != ")":
                value = self.peek()[1]
                if value in ("input", "output", "inout"):
                    direction = self.take()
                    bus = None
                    continue
                if value in ("wire", "logic", "reg", "signed"):
                    self.take()
                    continue
                if value == "[":
                    bus = self.range()
                    continue
                if value == ",":
                    self.take()
                    continue
                name = self.take()
                module.ports.append(name)
                if direction:
                    module.directions[name] = direction
                    if bus:
                        module.ranges[name] = bus
            self.take(")")
        self.take(";")
        while True:
            value = self.peek()[1]
            if value is None:
                raise TraceError(f"{self.path}: module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri", "reg"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif value in ("timeunit", "timeprecision", "parameter", "localparam", "specify"):
                self.skip_to(";")
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        bus = None
        while self.peek()[1] in ("wire", "signed", "logic"):
            self.take()
        if self.peek()[1] == "[":
            bus = self.range()
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if bus:
                module.ranges[name] = bus
            if kind in ("supply0", "supply1"):
                module.assigns.append(([name], ["1'b0" if kind == "supply0" else "1'b1"]))
            if self.peek()[1] == "=":
                self.take()
                right = self.expression(module)
                module.assigns.append((module.bits(name), right))
            if self.take() == ";":
                return

    def instance(self, module):
        line_index = self.index
        kind = self.take()
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced()
        name = self.take()
        self.take("(")
        pins = {}
        ordered = []
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] == ".":
                self.take()
                pin = self.take()
                self.take("(")
                pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
            else:
                ordered.append(self.expression(module))
        self.take(")")
        self.take(";")
        if ordered:
            raise TraceError(f"{self.path}: instance {name} of {kind} connects by order (token {line_index})")
        module.instances.append((kind, name, pins))

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        self.take()
        if kind == "number":
            return constant_bits(value)
        if self.peek()[1] == "[" and self.peek(2)[1] in ("]", ":"):
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        found = Parser(tokenize(text, path), path).modules()
        for name, module in found.items():
            if name in modules:
                raise TraceError(f"{path}: module {name} is defined twice")
            modules[name] = module
    return modules


# Flat connectivity

class Design:
    """Flat view of a netlist: nets as sets of pins, with hierarchical names."""

    def __init__(self, modules, top, cells):
        if top not in modules:
            raise TraceError(f"no module {top} in the netlist")
        self.cells = cells
        self.modules = modules
        self.top = modules[top]
        self.parent = {}
        self.pins = []
        self.instances = {}
        self.black_boxes = {}
        for port in self.top.ports:
            direction = self.top.directions.get(port)
            if direction is None:
                raise TraceError(f"port {port} of {top} has no direction")
            for bit in self.top.port_bits(port):
                self.pins.append(("port", bit, direction, bit))
        self.expand(self.top, "", {})
        self.build()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            # Keep a constant as the root so that tied nets show it
            if second.startswith("1'b"):
                first, second = second, first
            self.parent[second] = first

    def expand(self, module, prefix, bound):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return bound.get(bit, prefix + bit)

        for left, right in module.assigns:
            if len(left) != len(right):
                right = (["1'b0"] * len(left) + right)[-len(left):]
            for a, b in zip(left, right):
                self.join(net(a), net(b))
        for kind, name, connections in module.instances:
            path = prefix + name
            if kind in self.modules:
                child = self.modules[kind]
                child_bound = {}
                for pin, bits in connections.items():
                    formal = child.port_bits(pin)
                    if len(bits) != len(formal):
                        raise TraceError(f"{path}.{pin}: {len(bits)} bits for a port of {len(formal)}")
                    for formal_bit, actual in zip(formal, bits):
                        child_bound[formal_bit] = net(actual)
                self.instances[path] = kind
                self.expand(child, path + "/", child_bound)
                continue
            cell = self.cells.get(kind)
            if cell is None:
                self.black_boxes[path] = kind
            self.instances[path] = kind
            for pin, bits in connections.items():
                if len(bits) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                for pin_bit, actual in zip(names, bits):
                    if cell is not None:
                        direction = cell.pins.get(pin, cell.pins.get(pin_bit, "unknown"))
                    else:
                        direction = "unknown"
                    self.pins.append((path, pin_bit, direction, net(actual)))

    def build(self):
        self.loads = {}
        self.drivers = {}
        self.pin_net = {}
        for owner, pin, direction, net in self.pins:
            root = self.find(net)
            self.pin_net[(owner, pin)] = root
            if owner == "port":
                direction = {"input": "output", "output": "input"}.get(direction, direction)
            if direction == "output":
                self.drivers.setdefault(root, []).append((owner, pin))
            else:
                self.loads.setdefault(root, []).append((owner, pin))
        # Pins of a black box drive a net that nothing else drives
        for owner, pin, direction, net in self.pins:
            if owner in self.black_boxes:
                root = self.find(net)
                if root not in self.drivers and not root.startswith("1'b"):
                    self.drivers[root] = [(owner, pin)]
                    self.loads[root].remove((owner, pin))

    def cell(self, owner):
        return self.cells.get(self.instances.get(owner))

    def net_of(self, owner, pin):
        return self.pin_net.get((owner, pin))

    def forward(self, net):
        """Targets reached from a net through buffers and inverters."""
        targets = []
        seen = set()
        pending = [(net, False)]
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.loads.get(current, []):
                if owner == "port":
                    targets.append(("port", pin, inverted))
                    continue
                if owner in self.black_boxes:
                    if pin.startswith("scan_in"):
                        targets.append(("box", (owner, pin), inverted))
                    continue
                cell = self.cell(owner)
                if cell.is_scan_flop() and pin == "SCD":
                    targets.append(("flop", owner, inverted))
                    continue
                follower = cell.follower()
                if follower and pin == follower[0]:
                    output = self.net_of(owner, follower[1])
                    if output is not None:
                        pending.append((output, inverted ^ follower[2]))
        return targets

    def source(self, net, through_gates):
        """Port behind a net, back through buffers, inverters and clock gates."""
        inverted = False
        for _ in range(256):
            if net is None:
                return None, inverted
            if net.startswith("1'b"):
                return net, inverted
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inverted
            owner, pin = drivers[0]
            if owner == "port":
                return pin, inverted
            if owner in self.black_boxes:
                return f"{owner}.{pin}", inverted
            cell = self.cell(owner)
            follower = cell.follower()
            if follower:
                net = self.net_of(owner, follower[0])
                inverted ^= follower[2]
            elif through_gates and cell.clock_gate:
                net = self.net_of(owner, "CLK")
            else:
                return None, inverted
        return None, inverted


# Chain trace

def read_plan(path):
    plan = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) not in (2, 4):
                raise TraceError(f"{path}:{number}: expected 'chain clock [instance chain]'")
            chain = int(words[0])
            plan[chain] = {"clock": words[1], "box": None}
            if len(words) == 4:
                plan[chain]["box"] = (words[2], int(words[3]))
    return plan


def port_index(bit, name):
    match = re.fullmatch(re.escape(name) + r"(?:\[(\d+)\])?", bit)
    if not match:
        return None
    return int(match.group(1) or 0)


def first_stage(name):
    return re.search(r"(?:^|[./])stage1(?![A-Za-z0-9])", name) is not None


def trace_chain(design, chain, scan_in_bit):
    """Follow a chain from its scan input to a scan output."""
    segments = []
    flops = []
    net = design.net_of("port", scan_in_bit)
    inverted = False
    members = set()
    inverted_output = None
    while True:
        targets = design.forward(net)
        if inverted_output is not None:
            targets += [(kind, where, not flip) for kind, where, flip in design.forward(inverted_output)]
        chain_targets = [target for target in targets
                         if target[0] != "port" or port_index(target[1], "scan_out") is not None]
        if not chain_targets:
            last = flops[-1] if flops else scan_in_bit
            raise TraceError(f"chain {chain}: open after {last} ({len(flops)} flops)")
        if len(chain_targets) > 1:
            names = ", ".join(str(target[1]) for target in chain_targets[:4])
            raise TraceError(f"chain {chain}: forks after {flops[-1] if flops else scan_in_bit} into {names}")
        kind, where, step_inverted = chain_targets[0]
        inverted ^= step_inverted
        if kind == "port":
            return {"flops": flops, "segments": segments, "inverted": inverted,
                    "scan_out": port_index(where, "scan_out")}
        if kind == "box":
            owner, pin = where
            index = port_index(pin, "scan_in")
            segments.append((owner, index, len(flops)))
            net = design.net_of(owner, f"scan_out[{index}]") or design.net_of(owner, "scan_out")
            inverted_output = None
            if net is None:
                raise TraceError(f"chain {chain}: {owner} has no scan_out[{index}]")
            continue
        if where in members:
            raise TraceError(f"chain {chain}: loops back to {where}")
        flops.append(where)
        members.add(where)
        net = design.net_of(where, "Q")
        inverted_output = design.net_of(where, "Q_N")
        if net is None and inverted_output is None:
            raise TraceError(f"chain {chain}: {where} has no output connected")


def check_chains(design, plan):
    failures = []
    chains = {}
    scan_in_bits = [bit for bit in design.top.port_bits("scan_in")] if "scan_in" in design.top.ports else []
    if not scan_in_bits:
        raise TraceError("the netlist has no scan_in port")
    for bit in sorted(scan_in_bits, key=lambda item: port_index(item, "scan_in")):
        chain = port_index(bit, "scan_in")
        print(f"scan: tracing chain {chain} from {bit}", flush=True)
        try:
            chains[chain] = trace_chain(design, chain, bit)
        except TraceError as error:
            failures.append(str(error))

    # Chains against the plan
    for chain in sorted(set(plan) | set(chains)):
        if chain not in plan:
            failures.append(f"chain {chain}: not in the chain plan")
            continue
        if chain not in chains:
            if not any(f"chain {chain}:" in failure for failure in failures):
                failures.append(f"chain {chain}: no scan_in port")
            continue
        found = chains[chain]
        expected = plan[chain]
        if found["scan_out"] != chain:
            failures.append(f"chain {chain}: ends at scan_out[{found['scan_out']}]")
        if found["inverted"]:
            print(f"scan: note: chain {chain} inverts between scan_in and scan_out")

        # Partition chains
        boxes = [(owner, index) for owner, index, _ in found["segments"]]
        if expected["box"] and not found["flops"] and boxes != [expected["box"]]:
            through = ", ".join(f"{owner} chain {index}" for owner, index in boxes) or "no partition"
            failures.append(f"chain {chain}: passes through {through}, "
                            f"expected {expected['box'][0]} chain {expected['box'][1]}")
        if expected["box"] and found["flops"]:
            outside = [flop for flop in found["flops"] if not flop.startswith(expected["box"][0] + "/")]
            if outside:
                failures.append(f"chain {chain}: {len(outside)} flops outside {expected['box'][0]}, "
                                f"first {outside[0]}")
        if not expected["box"] and boxes:
            through = ", ".join(f"{owner} chain {index}" for owner, index in boxes)
            failures.append(f"chain {chain}: passes through {through}")

        # Clock domains
        clocks = {}
        for flop in found["flops"]:
            clock, _ = design.source(design.net_of(flop, "CLK"), True)
            clocks.setdefault(clock, []).append(flop)
        for clock, members in clocks.items():
            if clock != expected["clock"]:
                failures.append(f"chain {chain}: {len(members)} flops clocked from {clock}, "
                                f"expected {expected['clock']}, first {members[0]}")
        found["clocks"] = sorted(str(clock) for clock in clocks)

        # Last flop
        if found["flops"] and first_stage(found["flops"][-1]):
            failures.append(f"chain {chain}: ends on a synchronizer first stage {found['flops'][-1]}")

    # Flops that no chain holds, and scan enables
    on_chain = {flop for found in chains.values() for flop in found["flops"]}
    unscanned = []
    off_chain = []
    bad_enable = []
    for owner, kind in design.instances.items():
        cell = design.cells.get(kind)
        if cell is None or not cell.sequential or cell.clock_gate:
            continue
        if not cell.is_scan_flop():
            unscanned.append(owner)
            continue
        if owner not in on_chain:
            off_chain.append(owner)
        enable, inverted = design.source(design.net_of(owner, "SCE"), False)
        if enable is None or port_index(enable, "scan_en") is None or inverted:
            bad_enable.append((owner, enable))
    # Test controls of the black boxes
    for owner, kind in sorted(design.black_boxes.items()):
        for pin in ("scan_en", "test_mode"):
            net = design.net_of(owner, pin)
            if net is None:
                continue
            source, inverted = design.source(net, False)
            if source != pin or inverted:
                failures.append(f"{owner}.{pin} comes from {source}, not from the port {pin}")

    if unscanned:
        failures.append(f"{len(unscanned)} flops without scan, first {unscanned[0]}")
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    if bad_enable:
        failures.append(f"{len(bad_enable)} scan flops with SCE not from scan_en, "
                        f"first {bad_enable[0][0]} from {bad_enable[0][1]}")
    return chains, failures


# Testbench

def stub_module(design, name):
    """Model a black box whose chains are checked by connection only."""
    ports = {}
    for owner, pin, direction, net in design.pins:
        if design.black_boxes.get(owner) != name:
            continue
        base, _, index = pin.partition("[")
        index = int(index.rstrip("]")) if index else None
        driven = (owner, pin) in design.drivers.get(design.find(net), [])
        width = ports.get(base, (None, -1))[1]
        ports[base] = ("output" if driven else "input", max(width, index if index is not None else -1))
    lines = [f"module {name} ("]
    declarations = []
    for base, (direction, high) in sorted(ports.items()):
        bus = f" [{high}:0]" if high >= 0 else ""
        declarations.append(f"  {direction} wire{bus} {base}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    for base, (direction, high) in sorted(ports.items()):
        if direction == "output":
            lines.append(f"  assign {base} = '0;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_testbench(design, chains, simulated, out, margin, clocks, held_high, seed):
    ports = design.top.ports
    connections = []
    for port in ports:
        direction = design.top.directions[port]
        if port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "output":
            connections.append(f"    .{port}()")
        elif port in clocks:
            connections.append(f"    .{port}(clock)")
        elif port in ("test_mode", "scan_en") or any(fnmatch.fnmatch(port, pattern) for pattern in held_high):
            connections.append(f"    .{port}('1)")
        else:
            connections.append(f"    .{port}('0)")
    width = len(design.top.port_bits("scan_in"))
    lengths = [len(chains[chain]["flops"]) if chain in simulated else 0 for chain in range(width)]
    random.seed(seed)
    seeds = [random.randrange(1, 2 ** 31) for _ in range(width)]
    with open(os.path.join(out, "scan_plan.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {width};\n")
        handle.write(f"localparam int MARGIN = {margin};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        handle.write("localparam int SEED [CHAINS] = '{" + ", ".join(map(str, seeds)) + "};\n")
        inverted = [int(chain in simulated and chains[chain]["inverted"]) for chain in range(width)]
        handle.write("localparam bit INVERTED [CHAINS] = '{" + ", ".join(map(str, inverted)) + "};\n")
        handle.write(f"localparam string DESIGN = \"{design.top.name}\";\n")
    with open(os.path.join(out, "scan_dut.svh"), "w") as handle:
        handle.write(f"{design.top.name} dut (\n" + ",\n".join(connections) + "\n);\n")


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and write a shift testbench.")
    parser.add_argument("--netlist", action="append", required=True, help="Verilog netlist, repeatable")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="cell Liberty, repeatable")
    parser.add_argument("--plan", required=True, help="chain plan: chain, clock port, optional partition and its chain")
    parser.add_argument("--out", help="folder for the testbench include and stubs")
    parser.add_argument("--clock", action="append", default=[], help="clock port driven at the shift period")
    parser.add_argument("--hold-high", action="append", default=["rst_*_n"], help="ports held at 1 (patterns)")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    try:
        for path in arguments.netlist + arguments.liberty + [arguments.plan]:
            if not os.path.isfile(path):
                raise TraceError(f"missing input {path}")
        print(f"scan: reading {len(arguments.liberty)} Liberty files", flush=True)
        cells = read_liberty(arguments.liberty)
        print(f"scan: reading {' '.join(arguments.netlist)}", flush=True)
        modules = read_netlists(arguments.netlist)
        design = Design(modules, arguments.top, cells)
        plan = read_plan(arguments.plan)
        boxes = sorted(set(design.black_boxes.values()))
        print(f"scan: {len(design.instances)} instances, black boxes: {', '.join(boxes) or 'none'}", flush=True)
        missing = [box for box in boxes if box.startswith("sg13g2_")]
        if missing:
            raise TraceError(f"no Liberty for cells {', '.join(missing)}")
        chains, failures = check_chains(design, plan)
    except TraceError as error:
        print(f"scan: FAIL {error}")
        return 1

    print(f"{'chain':>5}  {'flops':>6}  {'clock':<10}  last flop or partition")
    for chain in sorted(chains):
        found = chains[chain]
        through = " ".join(f"{owner} chain {index}" for owner, index, _ in found["segments"])
        last = found["flops"][-1] if found["flops"] else "-"
        clock = ",".join(found.get("clocks", [])) or "-"
        print(f"{chain:>5}  {len(found['flops']):>6}  {clock:<10}  {through or last}")
    total = sum(len(found["flops"]) for found in chains.values())
    print(f"scan: {total} flops on {len(chains)} chains")
    for failure in failures:
        print(f"scan: FAIL {failure}")
    if failures:
        return 1

    if arguments.out:
        os.makedirs(arguments.out, exist_ok=True)
        simulated = [chain for chain, found in chains.items() if not found["segments"]]
        skipped = sorted(set(chains) - set(simulated))
        if skipped:
            print(f"scan: chains {skipped} pass through black boxes and are checked by connection only")
        stubs = [box for box in set(design.black_boxes.values()) if not box.startswith("RM_")]
        with open(os.path.join(arguments.out, "stubs.v"), "w") as handle:
            for box in sorted(stubs):
                handle.write(stub_module(design, box))
        write_testbench(design, chains, simulated, arguments.out, arguments.margin,
                        arguments.clock, arguments.hold_high, arguments.seed)
        print(f"scan: testbench include written to {arguments.out}")
    print("scan: trace PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
