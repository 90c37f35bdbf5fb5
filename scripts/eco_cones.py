#!/usr/bin/env python3
"""Fan-in cones of the registers that a functional change touches"""
import argparse
import random
import re
import sys
import threading

# Random patterns per net. Two cones are taken as equal when they agree on
# all of them, and a laid-out net stands in for a patched one only if it
# reads no register or port that the patched one does not. The sign-off
# equivalence check proves the result.
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def read_liberty(paths):
    """Pin directions, output functions and sequential cells of each cell"""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), {"pins": {}, "function": {}, "sequential": False})
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin is not None:
                cell["pins"][pin] = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin is not None:
                cell["function"][pin] = match.group(1).strip()
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                cell["sequential"] = True
    return cells


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += {"{": 1, "}": -1}.get(character, 0)
        current += character
    if current.strip():
        parts.append(current)
    return parts


def split_bits(expression, widths):
    """Bits of a connection, most significant first"""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(split_bits(part, widths))
        return bits
    if re.match(r"\d+'[bh]", expression):
        size, value = expression.split("'")
        number = int(value[1:], 2 if value[0] == "b" else 16)
        return ["1'b%d" % ((number >> i) & 1) for i in reversed(range(int(size)))]
    if expression.startswith("\\"):
        return [expression[1:].split()[0]]
    match = re.match(r"([\w$]+)\s*\[(\d+)\]$", expression)
    if match:
        return ["%s[%s]" % match.groups()]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (expression, i) for i in range(high, low + step, step)]
    return [expression]


def direction_of(cells, master, pin):
    pins = cells[master]["pins"]
    return pins.get(pin, pins.get(re.sub(r"\[\d+\]$", "", pin), "input"))


def read_netlist(path, cells):
    """Instances, drivers and ports of a flat structural netlist"""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    widths = {}
    ports = {}
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        if match:
            for name in match.group(5).split(","):
                name = name.strip().lstrip("\\").strip()
                if match.group(2):
                    widths[name] = (int(match.group(3)), int(match.group(4)))
                if match.group(1) != "wire":
                    ports[name] = match.group(1)
            continue
        match = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "endmodule", "assign"):
            continue
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master not in cells:
            sys.exit(f"eco_cones: {path}: cell {master} of {name} is in no Liberty file")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body, re.S):
            bits = split_bits(expression, widths)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        instances[name] = (master, pins)
    drivers = {}
    for port, direction in ports.items():
        if direction == "input":
            for bit in split_bits(port, widths):
                drivers[bit] = ("port", bit, None)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if direction_of(cells, master, pin) == "output" and not net.startswith("1'b"):
                drivers[net] = ("cell", name, pin)
    return {"instances": instances, "drivers": drivers, "ports": ports, "widths": widths, "path": path}


def register_name(instance):
    return instance.split("$")[0]


def is_boundary(cells, master):
    return cells[master]["sequential"] or master.startswith("RM_")


def leaf_value(name):
    return random.Random(name).getrandbits(PATTERNS)


def evaluate(function, values):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"values['{m.group(1)}']", expression)
    expression = re.sub(r"\b1\b", str(MASK), expression)
    return eval(expression) & MASK


class Nets:
    """Value of every net on the random patterns, and the leaves it reads"""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.values = {}
        self.supports = {}

    def leaf(self, net):
        """Name of the register, port or macro pin that drives a net, if any"""
        if net.startswith("1'b"):
            return None
        driver = self.netlist["drivers"].get(net)
        if driver is None:
            return f"undriven {net}"
        kind, name, pin = driver
        if kind == "port":
            return f"port {name}"
        master = self.netlist["instances"][name][0]
        if is_boundary(self.cells, master):
            return f"register {register_name(name)}/{pin}"
        return None

    def inputs(self, net):
        kind, name, pin = self.netlist["drivers"][net]
        master, pins = self.netlist["instances"][name]
        return master, pin, {p: n for p, n in pins.items() if direction_of(self.cells, master, p) == "input"}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net.startswith("1'b"):
            result = MASK if net.endswith("1") else 0
        elif self.leaf(net) is not None:
            result = leaf_value(self.leaf(net))
        else:
            master, pin, inputs = self.inputs(net)
            result = evaluate(self.cells[master]["function"][pin], {p: self.value(n) for p, n in inputs.items()})
        self.values[net] = result
        return result

    def support(self, net):
        if net in self.supports:
            return self.supports[net]
        if net.startswith("1'b"):
            result = frozenset()
        elif self.leaf(net) is not None:
            result = frozenset([self.leaf(net)])
        else:
            result = frozenset().union(*[self.support(n) for n in self.inputs(net)[2].values()])
        self.supports[net] = result
        return result


def sinks(netlist, cells):
    """Input pins of registers and macros, and output ports"""
    result = {}
    for name, (master, pins) in netlist["instances"].items():
        if is_boundary(cells, master):
            for pin, net in pins.items():
                if direction_of(cells, master, pin) == "input":
                    result[(register_name(name), pin)] = net
    for port, direction in netlist["ports"].items():
        if direction == "output":
            for bit in split_bits(port, netlist["widths"]):
                result[("port", bit)] = bit
    return result


def braces(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--tcl", required=True, help="cone copy for the router")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    released = read_netlist(args.released, cells)
    patched = read_netlist(args.patched, cells)
    layout = read_netlist(args.layout, cells)
    print(f"eco_cones: {len(released['instances'])} released, {len(patched['instances'])} patched and "
          f"{len(layout['instances'])} laid-out instances")

    # Find the sinks whose function changed
    before = Nets(released, cells)
    after = Nets(patched, cells)
    released_sinks = sinks(released, cells)
    patched_sinks = sinks(patched, cells)
    added = sorted(set(patched_sinks) - set(released_sinks))
    if added:
        sys.exit(f"eco_cones: the patch adds registers or pins that the release lacks: {added[:10]}")
    changed = []
    for key in sorted(patched_sinks):
        old, new = released_sinks[key], patched_sinks[key]
        if before.value(old) != after.value(new):
            changed.append(key)
    print(f"eco_cones: {len(changed)} of {len(patched_sinks)} sinks changed: "
          + ", ".join(f"{r}/{p}" for r, p in changed))
    if not changed:
        sys.exit("eco_cones: the patch changes no register, macro pin or output")

    # Index the laid-out nets by value
    placed = Nets(layout, cells)
    by_value = {}
    for net in layout["drivers"]:
        by_value.setdefault(placed.value(net), []).append(net)
    layout_sinks = sinks(layout, cells)

    # Copy each changed cone until it meets a net that the layout has
    new_cells = []
    new_nets = {}
    joined = {}

    def copy(net):
        if net in new_nets:
            return ("new", new_nets[net])
        if net in joined:
            return ("layout", joined[net])
        value = after.value(net)
        candidates = sorted(n for n in by_value.get(value, []) if placed.support(n) <= after.support(net))
        if candidates and not net.startswith("1'b"):
            joined[net] = candidates
            return ("layout", candidates)
        if after.leaf(net) is not None or net.startswith("1'b"):
            sys.exit(f"eco_cones: {net} of the patched cone has no match in the layout")
        master, pin, inputs = after.inputs(net)
        new_nets[net] = f"eco_net_{len(new_nets) + 1}"
        terms = [(pin, ("new", new_nets[net]))]
        for input_pin, input_net in sorted(inputs.items()):
            terms.append((input_pin, copy(input_net)))
        new_cells.append((f"eco_cell_{len(new_cells) + 1}", master, after.netlist["drivers"][net][1], terms))
        return ("new", new_nets[net])

    rewired = []
    for register, pin in changed:
        if (register, pin) not in layout_sinks:
            sys.exit(f"eco_cones: {register}/{pin} is not in the layout")
        rewired.append((register, pin, copy(patched_sinks[(register, pin)])))

    def term(target):
        kind, value = target
        return f"{kind} {braces(' '.join(value) if kind == 'layout' else value)}"

    # Write the copy for the router
    with open(args.tcl, "w") as out:
        out.write("# Cone copy of the functional ECO, written by scripts/eco_cones.py\n")
        out.write("set eco_cells {\n")
        for name, master, source, terms in new_cells:
            pins = " ".join(braces(f"{pin} {term(target)}") for pin, target in terms)
            out.write(f"  {{{name} {master} {braces(source)} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_sinks {\n")
        for register, pin, target in rewired:
            out.write(f"  {{{braces(register)} {pin} {term(target)}}}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write(f"sinks changed: {len(changed)} of {len(patched_sinks)}\n")
        for register, pin in changed:
            out.write(f"  {register}/{pin}\n")
        out.write(f"cells to copy: {len(new_cells)}\n")
        for name, master, source, terms in new_cells:
            out.write(f"  {name} {master}, {source} of the patched netlist\n")
        out.write(f"laid-out nets joined: {len(joined)}\n")
        for net, candidates in sorted(joined.items()):
            more = " ..." if len(candidates) > 6 else ""
            out.write(f"  {net}: {' '.join(candidates[:6])}{more}\n")
    print(f"eco_cones: {len(new_cells)} cells to copy, {len(joined)} laid-out nets joined, written to {args.tcl}")


def run(status):
    try:
        main()
    except SystemExit as error:
        status.append(error.code)
    except BaseException:
        status.append(1)
        raise


# Deep cones need a deep stack, which only a thread of its own gets. Its exit
# status is passed on, because a thread's own exit ends only the thread.
if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    status = []
    thread = threading.Thread(target=run, args=(status,))
    thread.start()
    thread.join()
    sys.exit(status[0] if status else 0)
