#!/usr/bin/env python3
# Floorplan and scan check of a placed level

import argparse
import re
import sys

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_SIGNAL_LAYER = "Metal5"

# Cells that placement and repair add, which the floorplan was not sized for
ADDED_CELL = re.compile(
    r"^(input|output|rebuffer|split|wire|fanout|max_cap|max_length|load_slew|clone|hold|place|gain|buffer)\d+$"
    r"|^scan_out_buffer_\d+$")
PHYSICAL_CELL = re.compile(r"^sg13g2_(fill|decap|antenna)")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_dfrbp")
PASS_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")

LEVELS = {
    "ec_pair": {
        "utilization": 0.52,
        "tolerance": 0.02,
        "chains": 2,
        # Top to bottom, with the DEF orientation of R0 and MX.
        "column": [
            ("lane0", r"lane_?0\b|lane_?0[._/]", "N"),
            ("lane1", r"lane_?1\b|lane_?1[._/]", "FS"),
            ("lane2", r"lane_?2\b|lane_?2[._/]", "N"),
            ("history", r"hist", "FS"),
        ],
        "pin_corner_um": 200.0,
    },
    "ec_top": {
        "utilization": 0.52,
        "tolerance": 0.02,
        "chains": 12,
        "column": None,
        "pin_corner_um": None,
    },
}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        print("%s %s" % ("pass" if ok else "FAIL", text))
        if not ok:
            self.items.append(text)


def read_lef(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_config(path):
    """Variables that the layout settings export, as plain text."""
    values = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """The parts of a placed DEF that the check needs."""
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [],
              "regions": {}, "groups": {}, "routed_layers": set(), "die": None}
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0

    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    design["die"] = points

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, (y + count_y * max(step_y, 1)) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", rest)
        component = {"master": master, "status": None, "x": None, "y": None, "orient": None, "halo": None}
        if place:
            component.update(status=place.group(1), x=int(place.group(2)) / scale,
                             y=int(place.group(3)) / scale, orient=place.group(4))
        if halo:
            component["halo"] = tuple(int(value) / scale for value in halo.groups())
        design["components"][unescape(name)] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        if "+ SPECIAL" in rest:
            continue
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        design["pins"][unescape(name)] = {
            "net": unescape(net), "layers": layers,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" not in entry:
                continue
            soft = "+ SOFT" in entry or "+ PARTIAL" in entry
            owner = re.search(r"\+\s+COMPONENT\s+(\S+)", entry)
            for x0, y0, x1, y1 in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                design["blockages"].append({
                    "soft": soft, "owner": unescape(owner.group(1)) if owner else None,
                    "box": (int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale)})

    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
            if match:
                boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
                design["regions"][match.group(1)] = [tuple(int(value) / scale for value in box) for box in boxes]

    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)(.*?)(?:\+\s+REGION\s+(\S+))?\s*$", entry, re.S)
            if match:
                members = [unescape(word) for word in match.group(2).split() if word != "+"]
                design["groups"][match.group(1)] = {"members": members, "region": match.group(3)}

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head = rest.split("+")[0]
        design["nets"][unescape(name)] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest):
            design["routed_layers"].add(layer)
    return design


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2.0


def component_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def check_utilization(design, masters, level, config, failures):
    settings = LEVELS[level]
    rows = design["rows"]
    if not rows:
        failures.check(False, "the DEF has rows")
        return
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    planned = 0.0
    total = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            failures.check(False, "%s has a LEF master (%s)" % (name, component["master"]))
            continue
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macro_area += width * height
            continue
        if PHYSICAL_CELL.match(component["master"]):
            continue
        total += width * height
        if not ADDED_CELL.match(name):
            planned += width * height
    free = core_area - macro_area
    print("info core %.1f x %.1f um, macros %.0f um2, free %.0f um2" % (
        core[2] - core[0], core[3] - core[1], macro_area, free))
    print("info cells %.0f um2 from the netlist, %.0f um2 with the cells that layout added" % (planned, total))
    if level == "ec_pair":
        share = planned / free
        failures.check(abs(share - settings["utilization"]) <= settings["tolerance"],
                       "ec_pair utilization of the netlist %.1f%% within %.0f +/- %.0f%%" % (
                           100 * share, 100 * settings["utilization"], 100 * settings["tolerance"]))
        density = float(config.get("PLACE_DENSITY", "1.0"))
        failures.check(total / free <= density,
                       "ec_pair utilization with added cells %.1f%% at most the placement density %.0f%%" % (
                           100 * total / free, 100 * density))
    else:
        check_top_utilization(design, masters, settings, planned, total, macro_area, failures)


def check_top_utilization(design, masters, settings, planned, total, macro_area, failures):
    # The hub is the region that the top's own cells are fenced into, by the
    # group named hub or by a region of that name.
    hub_name = design["groups"].get("hub", {}).get("region") or "hub"
    hub = design["regions"].get(hub_name)
    failures.check(hub is not None, "ec_top has a hub region (%s)" % hub_name)
    if hub:
        hub_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in hub)
        members = set()
        for group in design["groups"].values():
            if group["region"] == hub_name:
                members.update(group["members"])
        hub_cells = 0.0
        for name, component in design["components"].items():
            master = masters.get(component["master"])
            if master is None or master["class"] == "BLOCK" or PHYSICAL_CELL.match(component["master"]):
                continue
            if ADDED_CELL.match(name):
                continue
            if any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in members):
                hub_cells += master["size"][0] * master["size"][1]
        hub_macros = sum(overlap(component_box(c, masters), box)
                         for c in design["components"].values()
                         if masters.get(c["master"], {}).get("class") == "BLOCK" and c["x"] is not None
                         for box in hub)
        share = hub_cells / (hub_area - hub_macros)
        failures.check(abs(share - settings["utilization"]) <= settings["tolerance"],
                       "ec_top hub utilization %.1f%% within %.0f +/- %.0f%%" % (
                           100 * share, 100 * settings["utilization"], 100 * settings["tolerance"]))
    free = polygon_area(design["die"]) - macro_area
    print("info ec_top utilization of the whole free area of the L: %.1f%% (%.0f um2 of cells in %.0f um2)" % (
        100 * total / free, total, free))


def check_column(design, masters, level, config, failures):
    column = LEVELS[level]["column"]
    if column is None:
        return
    halo = float(config.get("MACRO_PLACE_HALO", "0").split()[0])
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    blocks = {name: c for name, c in design["components"].items()
              if masters.get(c["master"], {}).get("class") == "BLOCK"}
    failures.check(len(blocks) == len(column), "%d SRAMs in %s (found %d)" % (len(column), level, len(blocks)))
    found = []
    for role, pattern, orient in column:
        names = [name for name in blocks if re.search(pattern, name)]
        failures.check(len(names) == 1, "one SRAM for %s (found %s)" % (role, ", ".join(names) or "none"))
        if len(names) != 1:
            return
        component = blocks[names[0]]
        failures.check(component["status"] in ("FIXED", "FIRM", "PLACED"), "%s is placed" % role)
        failures.check(component["orient"] == orient, "%s orientation %s is %s" % (role, component["orient"], orient))
        found.append((role, names[0], component))
    tops = [component_box(c, masters)[3] for _, _, c in found]
    failures.check(tops == sorted(tops, reverse=True), "SRAM order from the top is %s" % ", ".join(r for r, _, _ in found))
    lefts = [c["x"] for _, _, c in found]
    rights = [component_box(c, masters)[2] for _, _, c in found]
    failures.check(max(lefts) - min(lefts) < 0.01, "SRAMs stand in one column")
    failures.check(all(abs(core[2] - right) < 1.0 for right in rights), "SRAM column is flush with the core's right edge")

    # Keep-outs
    for role, name, component in found:
        box = component_box(component, masters)
        want = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
        covered = any(not b["soft"] and b["box"][0] <= want[0] + 0.01 and b["box"][1] <= want[1] + 0.01
                      and b["box"][2] >= want[2] - 0.01 and b["box"][3] >= want[3] - 0.01
                      for b in design["blockages"])
        if not covered and component["halo"]:
            covered = min(component["halo"]) >= halo - 0.01
        failures.check(covered, "%s has a keep-out of %.1f um" % (role, halo))
        intruders = [cname for cname, c in design["components"].items()
                     if c["x"] is not None and masters.get(c["master"], {}).get("class") == "CORE"
                     and overlap(component_box(c, masters), want) > 0.0]
        failures.check(not intruders, "no cell inside the keep-out of %s (%d found%s)" % (
            role, len(intruders), ": " + intruders[0] if intruders else ""))


def check_pins(design, level, failures):
    corner = LEVELS[level]["pin_corner_um"]
    die = design["die"]
    x0 = min(p[0] for p in die)
    y0 = min(p[1] for p in die)
    y1 = max(p[1] for p in die)
    unplaced = [name for name, pin in design["pins"].items() if pin["x"] is None]
    failures.check(not unplaced, "every pin is placed (%d not)" % len(unplaced))
    if corner is None:
        return
    stray = []
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            continue
        on_left = abs(pin["x"] - x0) < 1.0 and pin["y"] <= y0 + (y1 - y0) / 2.0
        on_bottom = abs(pin["y"] - y0) < 1.0 and pin["x"] <= x0 + corner
        if not (on_left or on_bottom):
            stray.append(name)
    failures.check(not stray, "pins lie in the lower half of the left edge or the left %.0f um of the bottom (%d off%s)" % (
        corner, len(stray), ": " + ", ".join(stray[:5]) if stray else ""))


def check_layers(design, config, failures):
    top = config.get("MAX_ROUTING_LAYER", "")
    failures.check(top in LAYER_ORDER and layer_index(top) <= layer_index(TOP_SIGNAL_LAYER),
                   "MAX_ROUTING_LAYER %s is at most %s" % (top or "(unset)", TOP_SIGNAL_LAYER))
    bottom = config.get("MIN_ROUTING_LAYER", "")
    failures.check(bottom in LAYER_ORDER, "MIN_ROUTING_LAYER %s is a routing layer" % (bottom or "(unset)"))
    high_pins = [name for name, pin in design["pins"].items()
                 if any(layer_index(layer) > layer_index(TOP_SIGNAL_LAYER) for layer in pin["layers"])]
    failures.check(not high_pins, "signal pins stay on %s or below (%d above)" % (TOP_SIGNAL_LAYER, len(high_pins)))
    high_wires = sorted(layer for layer in design["routed_layers"] if layer_index(layer) > layer_index(TOP_SIGNAL_LAYER))
    failures.check(not high_wires, "signal wires stay on %s or below (%s)" % (TOP_SIGNAL_LAYER, ", ".join(high_wires) or "none above"))


def check_chains(design, masters, level, failures):
    components = design["components"]
    drivers = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("net") == net and pin.startswith("scan_in"):
                    drivers[net] = ("PIN", pin)
                continue
            master = masters.get(components.get(inst, {}).get("master"))
            if master and master["pins"].get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def source(net):
        """The scan flop, block pin or scan input that drives a net through buffers and inverters."""
        inversions = 0
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None, inversions
            inst, pin = driver
            if inst == "PIN":
                return driver, inversions
            master = components[inst]["master"]
            if PASS_CELL.match(master):
                inversions += master.startswith("sg13g2_inv")
                net = net_of.get((inst, "A"))
                continue
            return driver, inversions
        return None, inversions

    flops = sorted(name for name, c in components.items() if SCAN_FLOP.match(c["master"]))
    plain = sorted(name for name, c in components.items() if PLAIN_FLOP.match(c["master"]))
    failures.check(not plain, "every flop is a scan flop (%d plain%s)" % (len(plain), ": " + plain[0] if plain else ""))

    previous = {}
    for flop in flops:
        net = net_of.get((flop, "SCD"))
        driver, _ = source(net) if net else (None, 0)
        previous[flop] = driver

    chains = []
    outputs = sorted((name, pin["net"]) for name, pin in design["pins"].items() if name.startswith("scan_out"))
    for port, net in outputs:
        driver, _ = source(net)
        members = []
        seen = set()
        while driver is not None and driver[0] != "PIN" and driver[0] not in seen:
            inst, pin = driver
            if masters[components[inst]["master"]]["class"] == "BLOCK":
                members.append(inst + "/" + pin)
                block_input = pin.replace("scan_out", "scan_in")
                driver, _ = source(net_of.get((inst, block_input)))
                continue
            if not SCAN_FLOP.match(components[inst]["master"]) or pin not in ("Q", "Q_N"):
                break
            seen.add(inst)
            members.append(inst)
            driver = previous.get(inst)
        head = driver[1] if driver is not None and driver[0] == "PIN" else None
        chains.append((port, head, members))
        print("info chain %s <- %s holds %d registers" % (port, head, len(members)))

    complete = [chain for chain in chains if chain[1] is not None and chain[2]]
    failures.check(len(complete) == LEVELS[level]["chains"], "%d scan chains from scan_in to scan_out (found %d)" % (
        LEVELS[level]["chains"], len(complete)))
    covered = sum(len([m for m in members if "/" not in m]) for _, _, members in complete)
    failures.check(covered == len(flops), "every scan flop is on a chain (%d of %d)" % (covered, len(flops)))
    enders = [members[0] for _, _, members in complete if re.search(r"stage1", members[0])]
    failures.check(not enders, "no chain ends on a synchronizer's first stage%s" % (": " + enders[0] if enders else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    print("check_floorplan: %s from %s" % (args.level, args.def_file))
    masters = read_lef(args.lef)
    config = read_config(args.config)
    design = read_def(args.def_file)
    print("info %d components, %d pins, %d nets" % (len(design["components"]), len(design["pins"]), len(design["nets"])))

    failures = Failures()
    check_utilization(design, masters, args.level, config, failures)
    check_column(design, masters, args.level, config, failures)
    check_pins(design, args.level, failures)
    check_layers(design, config, failures)
    check_chains(design, masters, args.level, failures)

    if failures.items:
        print("check_floorplan: %d failed" % len(failures.items))
        return 1
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
