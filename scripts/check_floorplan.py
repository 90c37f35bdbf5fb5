#!/usr/bin/env python3
# Floorplan and scan check of a level

import argparse
import math
import os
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
    },
}

# ec_top figures of the design specification (Floorplan and Power grid)
TOP = {
    "partition_master": "ec_pair",
    "partitions": 4,
    "srams": 4,
    "channel_um": 40.0,
    "signal_layers": ("Metal2", "Metal5"),
    "partition_orientation": {"u_pair0": "MY", "u_pair1": "R0", "u_pair2": "MX", "u_pair3": "R0"},
    "tall_arm": ("u_pair0", "u_pair1"),
    "bottom_arm": ("u_pair2", "u_pair3"),
    "pin_corner_faces": {"u_pair0": "top edge", "u_pair1": "top edge",
                         "u_pair2": "top-right corner", "u_pair3": "bottom margin"},
    "sram_orientations": ("R0", "MX"),
}

# Port groups of the interface specification and the side each enters on
PORT_SIDES = [
    ("left", re.compile(r"^(clk_dsp|rst_dsp_n|test_mode|scan_en|scan_in|scan_out|dsp_\w+)(\[\d+\])?$")),
    ("top", re.compile(r"^(pclk|rst_apb_n|apb_\w+)(\[\d+\])?$")),
    ("notch", re.compile(r"^(clk_afe|rst_afe_n|afe_\w+)(\[\d+\])?$")),
]
SIDE_TEXT = {"left": "the left edge beside the hub", "top": "the top edge of the tall arm",
             "notch": "the notch's inner edges"}

# The notch pins stand inside the free area, clear of the notch's obstruction.
EDGE_REACH_UM = 1.0

ORIENTATION = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
               "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
UNROTATED = ("R0", "MX", "MY")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        print("%s %s" % ("pass" if ok else "FAIL", text))
        if not ok:
            self.items.append(text)


def read_lef(paths):
    """Sites, and the size, class and pins of every macro in the LEF files."""
    masters = {}
    sites = {}
    for path in paths:
        name = None
        pin = None
        site = None
        properties = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "SITE" and name is None and len(words) == 2:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[0] == "END" and words[1:] == [site]:
                    site = None
                elif words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "use": {}, "shapes": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = "INPUT"
                    masters[name]["use"][pin] = "SIGNAL"
                    masters[name]["shapes"][pin] = []
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and pin and words[0] == "USE":
                    masters[name]["use"][pin] = words[1].rstrip(";")
                elif name and pin and words[0] == "RECT":
                    values = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                    masters[name]["shapes"][pin].append(tuple(values[-4:]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters, sites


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
              "regions": {}, "groups": {}, "routed_layers": set(), "die": None,
              "special_pins": []}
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

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups()[1:])
        design["rows"].append({"site": row.group(1), "x": x / scale, "y": y / scale, "count": (count_x, count_y),
                               "step": (step_x / scale, step_y / scale)})

    design["declared"] = {key: int(count) for key, count in re.findall(r"^(COMPONENTS|PINS|NETS) (\d+) ;", text, re.M)}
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
            design["special_pins"].append(unescape(name))
            continue
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        shapes = re.findall(r"\+\s+LAYER\s+\S+(?:\s+\S+\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        boxes = []
        if place:
            origin = (int(place.group(2)), int(place.group(3)))
            for shape in shapes:
                boxes.append(pin_box(origin, place.group(4), [int(value) for value in shape], scale))
        design["pins"][unescape(name)] = {
            "net": unescape(net), "layers": layers, "boxes": boxes,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
            if "PLACEMENT" not in entry and not layer:
                continue
            soft = "+ SOFT" in entry or "+ PARTIAL" in entry
            owner = re.search(r"\+\s+COMPONENT\s+(\S+)", entry)
            for x0, y0, x1, y1 in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                design["blockages"].append({
                    "soft": soft, "owner": unescape(owner.group(1)) if owner else None,
                    "layer": layer.group(1) if layer else None,
                    "box": (int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale)})

    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
            if match:
                boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
                kind = re.search(r"\+\s+TYPE\s+(\S+)", match.group(2))
                design["regions"][match.group(1)] = {
                    "boxes": [tuple(int(value) / scale for value in box) for box in boxes],
                    "type": kind.group(1) if kind else None}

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


def pin_box(origin, orient, shape, scale):
    """Box of a pin shape in the die, from its DEF placement."""
    x0, y0, x1, y1 = shape
    corners = [(x0, y0), (x1, y1)]
    turned = []
    for x, y in corners:
        if orient == "S":
            x, y = -x, -y
        elif orient == "W":
            x, y = -y, x
        elif orient == "E":
            x, y = y, -x
        elif orient == "FN":
            x = -x
        elif orient == "FS":
            y = -y
        elif orient == "FW":
            x, y = y, x
        elif orient == "FE":
            x, y = -y, -x
        turned.append((origin[0] + x, origin[1] + y))
    (ax, ay), (bx, by) = turned
    return (min(ax, bx) / scale, min(ay, by) / scale, max(ax, bx) / scale, max(ay, by) / scale)


def row_boxes(rows, sites):
    """Boxes of the rows, each as tall as its site."""
    boxes = []
    for row in rows:
        width, height = sites.get(row["site"], (row["step"][0], 0.0))
        count_x, count_y = row["count"]
        step_x, step_y = row["step"]
        x1 = row["x"] + (count_x * step_x if step_x else width)
        y1 = row["y"] + ((count_y - 1) * step_y if step_y else 0.0) + height
        boxes.append((row["x"], row["y"], x1, y1))
    return boxes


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
    rows = design["row_boxes"]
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
    share = planned / free
    failures.check(abs(share - settings["utilization"]) <= settings["tolerance"],
                   "ec_pair utilization of the netlist %.1f%% within %.0f +/- %.0f%%" % (
                       100 * share, 100 * settings["utilization"], 100 * settings["tolerance"]))
    density = float(config.get("PLACE_DENSITY", "1.0"))
    failures.check(total / free <= density,
                   "ec_pair utilization with added cells %.1f%% at most the placement density %.0f%%" % (
                       100 * total / free, 100 * density))


def check_column(design, masters, level, config, failures):
    column = LEVELS[level]["column"]
    if column is None:
        return
    halo = float(config.get("MACRO_PLACE_HALO", "0").split()[0])
    rows = design["row_boxes"]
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


def box_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def grow(box, x, y):
    return (box[0] - x, box[1] - y, box[2] + x, box[3] + y)


def within(inner, outer, slack=0.001):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def bounding(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def segment_distance(point, start, end):
    (px, py), (ax, ay), (bx, by) = point, start, end
    length = (bx - ax) ** 2 + (by - ay) ** 2
    t = 0.0 if length == 0 else max(0.0, min(1.0, ((px - ax) * (bx - ax) + (py - ay) * (by - ay)) / length))
    return math.hypot(px - ax - t * (bx - ax), py - ay - t * (by - ay))


def place_point(component, master, point):
    """A point of a master's own frame, in the die."""
    width, height = master["size"]
    px, py = point
    moved = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }[component["orient"]]
    return (component["x"] + moved[0], component["y"] + moved[1])


def pin_centroid(master):
    centers = [((s[0] + s[2]) / 2, (s[1] + s[3]) / 2)
               for pin, shapes in master["shapes"].items() if master["use"].get(pin) == "SIGNAL"
               for s in shapes[:1]]
    if not centers:
        return None
    return (sum(c[0] for c in centers) / len(centers), sum(c[1] for c in centers) / len(centers))


def pins_face(component, master):
    """The side of a placed macro that its signal pins face."""
    centroid = pin_centroid(master)
    if centroid is None:
        return None
    box = component_box(component, {component["master"]: master})
    x, y = place_point(component, master, centroid)
    distances = {"left": x - box[0], "right": box[2] - x, "down": y - box[1], "up": box[3] - y}
    return min(distances, key=distances.get)


def pin_corner(component, master):
    """The corner of a placed partition nearest its signal pins."""
    centroid = pin_centroid(master)
    if centroid is None:
        return None
    width, height = master["size"]
    corner = (0.0 if centroid[0] < width / 2 else width, 0.0 if centroid[1] < height / 2 else height)
    return place_point(component, master, corner)


def resolve(value, config, config_path):
    """A settings value with the variables that the settings file sets filled in."""
    def replace(match):
        definition = config.get(match.group(1))
        if definition is None:
            raise ValueError("%s is not set in %s" % (match.group(1), config_path))
        if "MAKEFILE_LIST" in definition:
            return os.path.dirname(os.path.abspath(config_path))
        return resolve(definition, config, config_path)
    return re.sub(r"\$\((\w+)\)", replace, value)


def find_notch(design, die):
    """The notch at the die's top-right corner and whether it lies inside DIEAREA."""
    points = design["die"]
    if len(points) > 4:
        top = max(x for x, y in points if abs(y - die[3]) < 0.001)
        right = max(y for x, y in points if abs(x - die[2]) < 0.001)
        if top < die[2] and right < die[3]:
            return (top, right, die[2], die[3]), False
    corner = [b["box"] for b in design["blockages"]
              if b["layer"] is None and not b["soft"] and b["owner"] is None
              and abs(b["box"][2] - die[2]) < 0.001 and abs(b["box"][3] - die[3]) < 0.001]
    return (corner[0] if len(corner) == 1 else None), True


def top_layout(design, masters, failures):
    """Die, notch, hub and macros of ec_top, each found by query."""
    die = bounding([(x, y, x, y) for x, y in design["die"]])
    notch, notch_in_die = find_notch(design, die)
    failures.check(notch is not None, "ec_top has one notch at the die's top-right corner")

    group = design["groups"].get("hub")
    region = design["regions"].get(group["region"]) if group and group["region"] else None
    failures.check(region is not None and region["boxes"], "the group hub is fenced into a region")
    if region:
        failures.check(region["type"] == "FENCE", "the hub region is exclusive (type %s)" % region["type"])

    blocks = {name: c for name, c in design["components"].items()
              if masters.get(c["master"], {}).get("class") == "BLOCK"}
    partitions = {name: c for name, c in blocks.items() if c["master"] == TOP["partition_master"]}
    srams = {name: c for name, c in blocks.items() if c["master"] != TOP["partition_master"]}
    failures.check(len(partitions) == TOP["partitions"], "%d partitions of %s (found %d)" % (
        TOP["partitions"], TOP["partition_master"], len(partitions)))
    failures.check(len(srams) == TOP["srams"], "%d trainer SRAMs (found %d: %s)" % (
        TOP["srams"], len(srams), ", ".join(sorted({c["master"] for c in srams.values()})) or "none"))
    unplaced = sorted(name for name, c in blocks.items() if c["x"] is None)
    failures.check(not unplaced, "every macro is placed (%d not%s)" % (
        len(unplaced), ": " + unplaced[0] if unplaced else ""))
    if notch is None or not region or not region["boxes"] or unplaced or not partitions or not srams:
        return None

    hub = region["boxes"]
    hub_box = bounding(hub)
    print("info die %.2f x %.2f um, notch from (%.2f %.2f), %.1f%% of the width and %.1f%% of the height" % (
        die[2] - die[0], die[3] - die[1], notch[0], notch[1],
        100 * (notch[2] - notch[0]) / (die[2] - die[0]), 100 * (notch[3] - notch[1]) / (die[3] - die[1])))
    print("info hub (%.2f %.2f) to (%.2f %.2f), %.2f x %.2f um" % (
        hub_box + (hub_box[2] - hub_box[0], hub_box[3] - hub_box[1])))
    return {
        "die": die, "notch": notch, "notch_in_die": notch_in_die, "hub": hub, "hub_box": hub_box,
        "hub_members": group["members"],
        "partitions": {name: component_box(c, masters) for name, c in partitions.items()},
        "srams": {name: component_box(c, masters) for name, c in srams.items()},
    }


def check_top_utilization(design, masters, layout, halo, failures):
    members = set(name for name in layout["hub_members"] if "*" not in name)
    patterns = [re.compile(re.escape(name).replace(r"\*", ".*")) for name in layout["hub_members"] if "*" in name]
    hub_cells = 0.0
    hub_count = 0
    total = 0.0
    outside = 0
    strays = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            failures.check(False, "%s has a LEF master (%s)" % (name, component["master"]))
            continue
        if master["class"] == "BLOCK" or PHYSICAL_CELL.match(component["master"]):
            continue
        area = master["size"][0] * master["size"][1]
        total += area
        if name in members or any(pattern.fullmatch(name) for pattern in patterns):
            hub_cells += area
            hub_count += 1
            if component["x"] is not None and not any(
                    within(component_box(component, masters), box) for box in layout["hub"]):
                strays.append(name)
        else:
            outside += 1

    hub_area = sum(box_area(box) for box in layout["hub"])
    keepout = sum(overlap(grow(sram, halo[0], halo[1]), box)
                  for sram in layout["srams"].values() for box in layout["hub"])
    share = hub_cells / (hub_area - keepout)
    print("info hub holds %d cells of %.0f um2 in %.0f um2 beside the SRAMs and their %.0f um halos, %d cells outside it" % (
        hub_count, hub_cells, hub_area - keepout, halo[0], outside))
    failures.check(abs(share - LEVELS["ec_top"]["utilization"]) <= LEVELS["ec_top"]["tolerance"],
                   "ec_top hub utilization %.1f%% within %.0f +/- %.0f%%" % (
                       100 * share, 100 * LEVELS["ec_top"]["utilization"], 100 * LEVELS["ec_top"]["tolerance"]))
    failures.check(not strays, "cells of the hub group lie in the hub (%d outside%s)" % (
        len(strays), ": " + strays[0] if strays else ""))

    shape = polygon_area(design["die"]) - (box_area(layout["notch"]) if layout["notch_in_die"] else 0.0)
    free = shape - sum(box_area(box) for box in layout["partitions"].values()) \
        - sum(box_area(box) for box in layout["srams"].values())
    print("info ec_top utilization of the free area of the L %.1f%% (%.0f um2 of cells in %.0f um2)" % (
        100 * total / free, total, free))


def check_top_macros(design, layout, masters, row_height, failures):
    components = design["components"]
    rotated = sorted(name for name in list(layout["partitions"]) + list(layout["srams"])
                     if ORIENTATION.get(components[name]["orient"]) not in UNROTATED)
    failures.check(not rotated, "no macro is rotated (%d rotated%s)" % (
        len(rotated), ": %s %s" % (rotated[0], ORIENTATION.get(components[rotated[0]]["orient"])) if rotated else ""))

    # Partitions
    for name in sorted(layout["partitions"]):
        component = components[name]
        orient = ORIENTATION.get(component["orient"], component["orient"])
        want = TOP["partition_orientation"].get(name, "not in the specification")
        failures.check(component["status"] == "FIXED", "%s is fixed (%s)" % (name, component["status"]))
        failures.check(orient == want, "%s orientation %s is %s" % (name, orient, want))

    die, notch, hub_box = layout["die"], layout["notch"], layout["hub_box"]
    boxes = layout["partitions"]
    for name, box in sorted(boxes.items()):
        print("info %s (%.2f %.2f) to (%.2f %.2f)" % ((name,) + box))
        clashes = [other for other, other_box in list(boxes.items()) + list(layout["srams"].items())
                   if other != name and overlap(box, other_box) > 0]
        failures.check(within(box, die) and overlap(box, notch) == 0
                       and not any(overlap(box, hub) > 0 for hub in layout["hub"]) and not clashes,
                       "%s lies in the L, clear of the notch, the hub and the other macros%s" % (
                           name, " (overlaps %s)" % clashes[0] if clashes else ""))
    missing = [name for name in TOP["tall_arm"] + TOP["bottom_arm"] if name not in boxes]
    failures.check(not missing, "the specification's partitions are placed (%s missing)" % (", ".join(missing) or "none"))
    if missing:
        return
    for name in TOP["tall_arm"]:
        failures.check(boxes[name][1] >= hub_box[3] and boxes[name][2] <= notch[0],
                       "%s stands in the tall arm, above the hub and left of the notch" % name)
    for name in TOP["bottom_arm"]:
        failures.check(boxes[name][0] >= hub_box[2] and boxes[name][3] <= notch[1],
                       "%s stands in the bottom arm, right of the hub and under the notch" % name)
    first, second = TOP["tall_arm"]
    failures.check(boxes[first][2] <= boxes[second][0], "%s stands left of %s" % (first, second))
    first, second = TOP["bottom_arm"]
    failures.check(boxes[first][2] <= boxes[second][0], "%s stands left of %s" % (first, second))
    failures.check(boxes[first][0] < notch[0] < boxes[first][2], "%s stands under the notch's inner corner" % first)

    # Channels between partitions
    # Two partitions that face each other across a strip with no other
    # partition and no part of the hub in it form a channel.
    names = sorted(boxes)
    found = set()
    for index, a in enumerate(names):
        for b in names[index + 1:]:
            one, two = boxes[a], boxes[b]
            if min(one[2], two[2]) > max(one[0], two[0]):
                low, high = (one, two) if one[1] < two[1] else (two, one)
                strip = (max(one[0], two[0]), low[3], min(one[2], two[2]), high[1])
            elif min(one[3], two[3]) > max(one[1], two[1]):
                left, right = (one, two) if one[0] < two[0] else (two, one)
                strip = (left[2], max(one[1], two[1]), right[0], min(one[3], two[3]))
            else:
                continue
            if strip[2] < strip[0] or strip[3] < strip[1]:
                continue
            if any(overlap(strip, boxes[other]) > 0 for other in names if other not in (a, b)) \
                    or any(overlap(strip, hub) > 0 for hub in layout["hub"]):
                continue
            width = strip[3] - strip[1] if min(one[2], two[2]) > max(one[0], two[0]) else strip[2] - strip[0]
            found.add((a, b))
            failures.check(width <= TOP["channel_um"], "channel %s to %s %.2f um at most %.0f um" % (
                a, b, width, TOP["channel_um"]))
    pairs = list(zip(TOP["tall_arm"], TOP["tall_arm"][1:])) + [(TOP["tall_arm"][-1], TOP["bottom_arm"][0])] \
        + list(zip(TOP["bottom_arm"], TOP["bottom_arm"][1:]))
    for a, b in pairs:
        failures.check((a, b) in found or (b, a) in found, "%s and %s face each other across a channel" % (a, b))

    # Pin corners
    # Partitions sit on the row grid, so a corner may stand up to one row
    # further from its target than the channel width.
    reach = TOP["channel_um"] + row_height
    targets = {
        "top edge": ((hub_box[0], hub_box[3]), (hub_box[2], hub_box[3])),
        "top-right corner": ((hub_box[2], hub_box[3]), (hub_box[2], hub_box[3])),
        "bottom margin": ((die[0], die[1]), (die[2], die[1])),
    }
    for name in sorted(boxes):
        component = components[name]
        corner = pin_corner(component, masters[component["master"]])
        target = TOP["pin_corner_faces"].get(name)
        if corner is None or target is None:
            failures.check(False, "%s has a pin corner and a target in the specification" % name)
            continue
        distance = segment_distance(corner, *targets[target])
        owner = "the" if target == "bottom margin" else "the hub's"
        failures.check(distance <= reach, "%s pin corner at (%.2f %.2f) faces %s %s, %.2f um off, at most %.2f" % (
            name, corner[0], corner[1], owner, target, distance, reach))

    # Trainer SRAMs
    srams = layout["srams"]
    for name in sorted(srams, key=lambda n: srams[n][1]):
        component = components[name]
        orient = ORIENTATION.get(component["orient"], component["orient"])
        failures.check(component["status"] == "FIXED", "%s is fixed (%s)" % (name, component["status"]))
        failures.check(orient in TOP["sram_orientations"], "%s orientation %s is %s" % (
            name, orient, " or ".join(TOP["sram_orientations"])))
        failures.check(any(within(srams[name], hub) for hub in layout["hub"]), "%s stands in the hub" % name)
    order = sorted(srams, key=lambda n: srams[n][1])
    failures.check(max(srams[n][0] for n in order) - min(srams[n][0] for n in order) < 0.01,
                   "the trainer SRAMs stand in one column")
    faces = [pins_face(components[n], masters[components[n]["master"]]) for n in order]
    failures.check(faces == ["up", "down"] * (len(order) // 2),
                   "the trainer SRAMs form facing pairs, pins from the bottom %s" % " ".join(str(f) for f in faces))


def check_top_keepouts(design, masters, layout, halo, failures):
    rows = design["row_boxes"]
    cells = [(name, component_box(c, masters)) for name, c in design["components"].items()
             if c["x"] is not None and masters.get(c["master"], {}).get("class") == "CORE"]

    def intruders(zone):
        return ([row for row in rows if overlap(row, zone) > 0],
                [name for name, box in cells if overlap(box, zone) > 0])

    for name, box in sorted(layout["srams"].items()):
        in_rows, in_cells = intruders(grow(box, halo[0], halo[1]))
        failures.check(not in_rows and not in_cells, "halo of %.0f x %.0f um round %s holds no row and no cell (%d, %d%s)" % (
            halo[0], halo[1], name, len(in_rows), len(in_cells), ": " + in_cells[0] if in_cells else ""))
    for name, box in sorted(layout["partitions"].items()):
        in_rows, in_cells = intruders(box)
        failures.check(not in_rows and not in_cells, "%s covers no row and no cell (%d, %d%s)" % (
            name, len(in_rows), len(in_cells), ": " + in_cells[0] if in_cells else ""))

    # Rows that reach into a notch inside the die are harmless under a hard
    # placement blockage, so they are only reported there.
    notch = layout["notch"]
    in_rows, in_cells = intruders(notch)
    failures.check(not in_cells, "the notch holds no cell (%d%s)" % (len(in_cells), ": " + in_cells[0] if in_cells else ""))
    if in_rows:
        print("info %d rows reach up to %.2f um into the notch" % (
            len(in_rows), max(min(row[3], notch[3]) - max(row[1], notch[1]) for row in in_rows)))
    if not layout["notch_in_die"]:
        failures.check(not in_rows, "no row reaches into the notch (%d)" % len(in_rows))
    else:
        covered = any(b["layer"] is None and not b["soft"] and within(notch, b["box"]) for b in design["blockages"])
        failures.check(covered, "the notch is covered by a hard placement blockage")
        blocked = [b["layer"] for b in design["blockages"] if b["layer"] and within(notch, b["box"])]
        open_layers = [layer for layer in LAYER_ORDER if layer not in blocked]
        failures.check(not open_layers, "the notch is obstructed on every routing layer (%s open)" % (
            ", ".join(open_layers) or "none"))


def check_top_pins(design, layout, failures):
    die, notch, hub_box = layout["die"], layout["notch"], layout["hub_box"]
    pins = design["pins"]
    unplaced = sorted(name for name, pin in pins.items() if not pin["boxes"])
    failures.check(not unplaced, "every signal pin is placed (%d not%s)" % (
        len(unplaced), ": " + unplaced[0] if unplaced else ""))

    # A pin's shape is centred on its track, so the range along an edge is
    # taken at the centre and the end pins may overhang it by half a shape.
    def on_side(box, side):
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if side == "left":
            return box[0] - die[0] <= EDGE_REACH_UM and hub_box[1] <= y <= hub_box[3]
        if side == "top":
            return die[3] - box[3] <= EDGE_REACH_UM and die[0] <= x <= notch[0]
        floor = notch[1] - EDGE_REACH_UM <= box[3] <= notch[1] + 0.001 and notch[0] <= x <= die[2]
        wall = notch[0] - EDGE_REACH_UM <= box[2] <= notch[0] + 0.001 and notch[1] <= y <= die[3]
        return floor or wall

    sides = {side: [] for side, _ in PORT_SIDES}
    unplanned = []
    for name in sorted(pins):
        side = next((side for side, pattern in PORT_SIDES if pattern.match(name)), None)
        if side is None:
            unplanned.append(name)
        else:
            sides[side].append(name)
    failures.check(not unplanned, "every port has a side in the plan (%d without%s)" % (
        len(unplanned), ": " + unplanned[0] if unplanned else ""))
    for side, names in sides.items():
        off = [name for name in names if not pins[name]["boxes"] or not on_side(bounding(pins[name]["boxes"]), side)]
        failures.check(names and not off, "%d ports on %s (%d off%s)" % (
            len(names), SIDE_TEXT[side], len(off), ": " + ", ".join(off[:5]) if off else ""))


def check_top_layers(design, config, config_path, failures):
    low, high = TOP["signal_layers"]
    span = range(layer_index(low), layer_index(high) + 1)
    failures.check(config.get("MIN_ROUTING_LAYER") == low and config.get("MAX_ROUTING_LAYER") == high,
                   "MIN_ROUTING_LAYER and MAX_ROUTING_LAYER are %s and %s (%s and %s)" % (
                       low, high, config.get("MIN_ROUTING_LAYER", "unset"), config.get("MAX_ROUTING_LAYER", "unset")))

    # The global route hook replaces the flow's own layer setting.
    hook = config.get("FASTROUTE_TCL")
    if hook:
        path = resolve(hook, config, config_path)
        text = open(path).read() if os.path.isfile(path) else ""
        failures.check(bool(text), "global route hook %s is readable" % path)
        for kind in ("signal", "clock"):
            match = re.search(r"set_routing_layers\b[^\n]*-%s\s+(\w+)-(\w+)" % kind, text)
            ok = bool(match) and layer_index(match.group(1)) in span and layer_index(match.group(2)) in span
            failures.check(ok, "global routing keeps %s nets on %s to %s (%s)" % (
                kind, low, high, "-".join(match.groups()) if match else "no set_routing_layers -%s" % kind))

    off = sorted(name for name, pin in design["pins"].items()
                 if any(layer_index(layer) not in span for layer in pin["layers"]))
    failures.check(not off, "signal pins stay on %s to %s (%d off%s)" % (low, high, len(off), ": " + off[0] if off else ""))
    if not design["routed_layers"]:
        print("info no signal wires in the DEF yet")
    wires = sorted(layer for layer in design["routed_layers"] if layer_index(layer) not in span)
    failures.check(not wires, "signal wires stay on %s to %s (%s)" % (low, high, ", ".join(wires) or "none off"))


def check_scan_flops(design, failures):
    plain = sorted(name for name, c in design["components"].items() if PLAIN_FLOP.match(c["master"]))
    failures.check(not plain, "every flop is a scan flop (%d plain%s)" % (len(plain), ": " + plain[0] if plain else ""))


def check_top(design, masters, config, config_path, failures):
    layout = top_layout(design, masters, failures)
    if layout is None:
        return
    halo = tuple(float(value) for value in config.get("MACRO_PLACE_HALO", "").split()[:2])
    failures.check(len(halo) == 2, "MACRO_PLACE_HALO gives the SRAM halo (%s)" % (config.get("MACRO_PLACE_HALO") or "unset"))
    if len(halo) != 2:
        return
    row_height = max((box[3] - box[1] for box in design["row_boxes"]), default=0.0)
    failures.check(row_height > 0, "the DEF has rows of a known site")

    check_top_utilization(design, masters, layout, halo, failures)
    check_top_macros(design, layout, masters, row_height, failures)
    check_top_keepouts(design, masters, layout, halo, failures)
    check_top_pins(design, layout, failures)
    check_top_layers(design, config, config_path, failures)
    check_scan_flops(design, failures)
    print("info the top's scan chains are stitched after global placement and traced by the scan shift check")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    print("check_floorplan: %s from %s" % (args.level, args.def_file))
    masters, sites = read_lef(args.lef)
    config = read_config(args.config)
    design = read_def(args.def_file)
    design["row_boxes"] = row_boxes(design["rows"], sites)
    print("info %d components, %d pins, %d nets" % (len(design["components"]), len(design["pins"]), len(design["nets"])))

    failures = Failures()
    read = {"COMPONENTS": len(design["components"]), "PINS": len(design["pins"]) + len(design["special_pins"]),
            "NETS": len(design["nets"])}
    for section, count in sorted(design["declared"].items()):
        failures.check(read[section] == count, "all %d %s of the DEF are read (%d)" % (count, section, read[section]))
    unknown_sites = sorted({row["site"] for row in design["rows"]} - set(sites))
    failures.check(not unknown_sites, "every row's site is in the LEF files (%s missing)" % (", ".join(unknown_sites) or "none"))

    if args.level == "ec_pair":
        check_utilization(design, masters, args.level, config, failures)
        check_column(design, masters, args.level, config, failures)
        check_pins(design, args.level, failures)
        check_layers(design, config, failures)
        check_chains(design, masters, args.level, failures)
    else:
        check_top(design, masters, config, args.config, failures)

    if failures.items:
        print("check_floorplan: %d failed" % len(failures.items))
        return 1
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
