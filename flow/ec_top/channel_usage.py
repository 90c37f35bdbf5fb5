# ec_top channel track usage

import argparse
import os
import sys

from openroad import Design, Tech

LIMIT = 0.60
VERTICAL = ("Metal2", "Metal4")
HORIZONTAL = ("Metal3", "Metal5")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Count routed nets across the ec_top channels.")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def fail(message):
    print(f"channel_usage: {message}", file=sys.stderr)
    sys.exit(1)


def read_guides(path):
    guides = {}
    with open(path) as stream:
        lines = [line.strip() for line in stream]
    index = 0
    while index < len(lines):
        name = lines[index]
        if not name:
            index += 1
            continue
        if index + 1 >= len(lines) or lines[index + 1] != "(":
            fail(f"{path} line {index + 1}: expected a net and '('")
        index += 2
        boxes = []
        while index < len(lines) and lines[index] != ")":
            fields = lines[index].split()
            if len(fields) != 5:
                fail(f"{path} line {index + 1}: expected four numbers and a layer")
            boxes.append((*map(int, fields[:4]), fields[4]))
            index += 1
        guides[name] = boxes
        index += 1
    return guides


arguments = parse_arguments()

# Load the placed design
tech = Tech()
for lef in arguments.lef:
    tech.readLef(lef)
design = Design(tech)
if not os.path.exists(arguments.def_file):
    fail(f"no placed design {arguments.def_file}")
if not os.path.exists(arguments.guide):
    fail(f"no routing guides {arguments.guide}")
design.readDef(arguments.def_file)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
guides = read_guides(arguments.guide)
if not guides:
    fail(f"no routing guides in {arguments.guide}")
print(f"channel_usage: {len(guides)} routed nets in {arguments.guide}")

# Find the partitions
partitions = [i for i in block.getInsts() if i.getMaster().getName() == "ec_pair"]
if len(partitions) != 4:
    fail(f"expected 4 partitions, found {len(partitions)}")
boxes = sorted((i.getBBox() for i in partitions), key=lambda b: (-b.yMin(), b.xMin()))
upper_left, upper_right = boxes[0], boxes[1]
lower_middle, lower_right = sorted(boxes[2:], key=lambda b: b.xMin())
die = block.getDieArea()

# Define the channels
# Each channel is measured on a cut across it, near the end that meets the
# hub, where every net that runs along it must pass.
step = 3 * units
channels = [
    ("u_pair0 to u_pair1", "vertical", upper_left.xMax(), upper_right.xMin(),
     upper_right.yMin() + step),
    ("u_pair1 to u_pair2", "horizontal", lower_middle.yMax(), upper_right.yMin(),
     lower_middle.xMin() + step),
    ("left margin", "vertical", die.xMin(), upper_left.xMin(), upper_left.yMin() + step),
    ("top margin", "horizontal", upper_left.yMax(), die.yMax(), upper_left.xMin() + step),
    ("bottom margin", "horizontal", die.yMin(), lower_middle.yMin(),
     (lower_middle.xMin() + lower_middle.xMax()) // 2),
    ("u_pair2 to u_pair3", "vertical", lower_middle.xMax(), lower_right.xMin(),
     lower_right.yMin() + step),
]


def track_count(layer_name, low, high):
    layer = tech.getDB().getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if grid is None:
        fail(f"no tracks on {layer_name}")
    positions = grid.getGridX() if layer_name in VERTICAL else grid.getGridY()
    return sum(1 for p in positions if low <= p < high)


# Count the nets on each cut
rows = []
failed = False
for name, direction, low, high, cut in channels:
    layers = VERTICAL if direction == "vertical" else HORIZONTAL
    nets = set()
    for net, net_boxes in guides.items():
        for x0, y0, x1, y1, layer in net_boxes:
            if layer not in layers:
                continue
            if direction == "vertical":
                crosses = y0 < cut < y1 and x0 < high and x1 > low
            else:
                crosses = x0 < cut < x1 and y0 < high and y1 > low
            if crosses:
                nets.add(net)
                break
    tracks = sum(track_count(layer, low, high) for layer in layers)
    usage = len(nets) / tracks if tracks else 1.0
    verdict = "ok" if usage < LIMIT else "over"
    failed |= usage >= LIMIT
    rows.append((name, (high - low) / units, len(nets), tracks, usage, verdict))
    print(f"channel_usage: {name}: {len(nets)} nets on {tracks} tracks, {100 * usage:.0f}%")

with open(arguments.report, "w") as stream:
    stream.write(f"{'channel':<22}{'width um':>10}{'nets':>7}{'tracks':>8}{'usage':>8}  limit {LIMIT:.0%}\n")
    for name, width, nets, tracks, usage, verdict in rows:
        stream.write(f"{name:<22}{width:>10.1f}{nets:>7}{tracks:>8}{100 * usage:>7.0f}%  {verdict}\n")
print(f"channel_usage: wrote {arguments.report}")
if failed:
    fail(f"a channel reaches {LIMIT:.0%} of its tracks")
