# ec_top floorplan generator

import argparse
import math
import re
import sys

from openroad import Design, Tech

TARGET_UTILIZATION = 0.52
MARGIN_LEFT = 40.0
MARGIN_BOTTOM = 40.0
MARGIN_TOP = 30.0
MARGIN_RIGHT = 20.0
ARM_MARGIN = 30.0
CHANNEL = 40.0
HUB_LEFT_STRIP = 100.0
HUB_TOP_STRIP = 120.0
SRAM_HALO = 5.0
SRAM_BACK_GAP = 10.0
STACK_LANE = 80.0
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
TRACK_PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
PARTITION_MASTER = "ec_pair"
SRAM_PREFIX = "RM_IHPSG13_1P_256x64"
GATE_MASTER = "sg13g2_slgcp_1"
ROOT_BUFFER_MASTER = "sg13g2_buf_16"
CONVERTER_PINS_ON_FLOOR = 40


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the ec_top floorplan steps.")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then the cells and macros")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ec_top")
    parser.add_argument("--utilization", type=float, default=TARGET_UTILIZATION,
                        help="target utilization of the hub")
    parser.add_argument("--lower-band", type=float, default=0.5,
                        help="share of the two datapath bands' height in the lower one")
    parser.add_argument("--stack", choices=("left", "right"), default="right",
                        help="side of the hub that holds the SRAM stack")
    parser.add_argument("--tcl", required=True, help="generated floorplan steps")
    parser.add_argument("--clock-tcl", required=True, help="generated clock cell steps")
    parser.add_argument("--make", required=True, help="generated outline settings")
    parser.add_argument("--report", required=True, help="derivation of the outline")
    return parser.parse_args()


def snap(value, grid):
    return round(value / grid) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def index_of(name):
    digits = re.findall(r"\d+", name)
    return int(digits[-1]) if digits else -1


def fail(message):
    print(f"ec_top_floorplan: {message}", file=sys.stderr)
    sys.exit(1)


arguments = parse_arguments()

# Load the netlist
tech = Tech()
for lef in arguments.lef:
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(arguments.netlist)
design.link(arguments.top)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
print(f"ec_top_floorplan: read {arguments.netlist}, {len(block.getInsts())} instances")

# Find the partitions, SRAMs and regional gates
instances = list(block.getInsts())
partitions = sorted((i for i in instances if i.getMaster().getName() == PARTITION_MASTER),
                    key=lambda i: index_of(i.getName()))
srams = sorted((i for i in instances if i.getMaster().getName().startswith(SRAM_PREFIX)),
               key=lambda i: index_of(i.getName()))
if len(partitions) != 4:
    fail(f"expected 4 instances of {PARTITION_MASTER}, found {len(partitions)}")
if len(srams) != 4:
    fail(f"expected 4 trainer SRAMs, found {len(srams)}")

clock_net = block.findNet("clk_dsp")
if clock_net is None:
    fail("no net clk_dsp")
gates = sorted((term.getInst() for term in clock_net.getITerms()
                if term.getInst().getMaster().getName() == GATE_MASTER),
               key=lambda i: i.getName())
if len(gates) != 5:
    fail(f"expected 5 regional gates on clk_dsp, found {len(gates)}")

# Trace each gate's enable back to its launching flop, through at most two
# inverters or buffers that synthesis may have put in between.
def driver_of(inst, pin):
    net = inst.findITerm(pin).getNet()
    drivers = [t.getInst() for t in net.getITerms() if t.isOutputSignal()] if net else []
    return drivers[0] if len(drivers) == 1 else None


enables = []
for gate in gates:
    chain = []
    cell = driver_of(gate, "GATE")
    while cell is not None and re.match(r"sg13g2_(inv|buf)_", cell.getMaster().getName()) \
            and len(chain) < 2:
        chain.append(cell)
        cell = driver_of(cell, "A")
    if cell is None or not re.match(r"sg13g2_s?df", cell.getMaster().getName()):
        fail(f"the enable of {gate.getName()} is not launched by a flop")
    enables.append([cell] + chain)

print("ec_top_floorplan: partitions " + " ".join(i.getName() for i in partitions))
print("ec_top_floorplan: SRAMs " + " ".join(i.getName() for i in srams))
print("ec_top_floorplan: regional gates " + " ".join(i.getName() for i in gates))

# Measure the top's own cells
# Every flop is swapped for its scan twin after the floorplan, so the
# outline is sized for the scan netlist.
masters = {m.getName(): m for lib in design.getDb().getLibs() for m in lib.getMasters()}


def area_of(master):
    return master.getWidth() * master.getHeight() / units / units


cell_area = 0.0
scan_growth = 0.0
flops = 0
for inst in instances:
    master = inst.getMaster()
    if master.isBlock():
        continue
    cell_area += area_of(master)
    name = master.getName()
    if re.match(r"sg13g2_dfrbpq?_\d", name):
        flops += 1
        twin = masters.get(name.replace("sg13g2_dfrbp", "sg13g2_sdfrbp"))
        if twin is not None:
            scan_growth += area_of(twin) - area_of(master)
scan_area = cell_area + scan_growth

partition_master = partitions[0].getMaster()
pair_width = partition_master.getWidth() / units
pair_height = partition_master.getHeight() / units
sram_master = srams[0].getMaster()
sram_width = sram_master.getWidth() / units
sram_height = sram_master.getHeight() / units
sram_area = 4 * (sram_width + 2 * SRAM_HALO) * (sram_height + 2 * SRAM_HALO)

# Find the pin corner
# The partition's pins lie on its left edge and on the left part of its
# bottom edge, which sets how far the hub must reach under u_pair1.
pins_left = 0
pins_bottom = 0
corner_reach = 0.0
for term in partition_master.getMTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    box = term.getBBox()
    if box.xMin() <= 0:
        pins_left += 1
    elif box.yMin() <= 0:
        pins_bottom += 1
        corner_reach = max(corner_reach, box.xMax() / units)

# Size the hub
# The hub takes the larger of three widths: the one that holds the top's
# cells at the target utilization, the one that holds the SRAM stack, and
# the one that puts u_pair1's pin corner over the hub, so that its
# bottom-edge nets drop straight in and stay out of the u_pair1 to u_pair2
# channel.
hub_height = pair_height
hub_area = scan_area / arguments.utilization + sram_area
widths = {
    "cells at the target utilization": hub_area / hub_height,
    "SRAM stack": HUB_LEFT_STRIP + sram_width + STACK_LANE + 100.0,
    "u_pair1 pin corner": pair_width + CHANNEL + corner_reach + CHANNEL / 2,
}
hub_binding = max(widths, key=widths.get)
hub_width = snap_up(widths[hub_binding], SITE_WIDTH)
hub_x0 = MARGIN_LEFT
hub_y0 = MARGIN_BOTTOM
hub_x1 = hub_x0 + hub_width
hub_y1 = hub_y0 + hub_height

# Place the rows of partitions
upper_y = hub_y1 + CHANNEL
slots = {
    0: (MARGIN_LEFT, upper_y, "MY"),
    1: (MARGIN_LEFT + pair_width + CHANNEL, upper_y, "R0"),
    2: (hub_x1 + CHANNEL, MARGIN_BOTTOM, "MX"),
    3: (hub_x1 + 2 * CHANNEL + pair_width, MARGIN_BOTTOM, "R0"),
}
notch_x = slots[1][0] + pair_width + ARM_MARGIN
notch_y = upper_y
die_width = snap_up(slots[3][0] + pair_width + MARGIN_RIGHT, SITE_WIDTH)
die_height = snap_up(upper_y + pair_height + MARGIN_TOP, ROW_HEIGHT)
if slots[3][0] < notch_x:
    fail(f"u_pair3 at x {slots[3][0]:.1f} does not clear the notch at {notch_x:.1f}")
if not slots[2][0] < notch_x < slots[2][0] + pair_width:
    widest = notch_x - CHANNEL - hub_x0 - 1.0
    reachable = scan_area / (widest * hub_height - sram_area)
    fail(f"a hub of {hub_width:.0f} um at {100 * arguments.utilization:.0f}% pushes u_pair2 "
         f"out from under the inner corner; the widest hub that keeps it there is "
         f"{widest:.0f} um, which holds the top's {scan_area:.0f} um2 at {100 * reachable:.0f}%")

# Stack the trainer SRAMs
# Two facing pairs: the lower SRAM of each pair is mirrored so that its pins
# face up across the band that holds that pair's part of the datapath.
# The stack stands at the hub's inner end, so that the port strip reaches
# the rest of the hub without crossing it, and keeps a lane to the hub's
# right edge for the nets and the trunk that leave towards u_pair2 and
# u_pair3.
if arguments.stack == "left":
    sram_x = snap(hub_x0 + HUB_LEFT_STRIP + SRAM_HALO, SITE_WIDTH)
else:
    sram_x = snap(hub_x1 - STACK_LANE - sram_width, SITE_WIDTH)
stack_bottom = hub_y0 + SRAM_HALO
stack_top = hub_y1 - HUB_TOP_STRIP - SRAM_HALO
bands = stack_top - stack_bottom - 4 * sram_height - SRAM_BACK_GAP
lower_band = snap(bands * arguments.lower_band, ROW_HEIGHT)
upper_band = bands - lower_band
if min(lower_band, upper_band) < 60.0:
    fail(f"datapath bands of {lower_band:.1f} and {upper_band:.1f} um are too narrow")
sram_slots = [
    (sram_x, stack_bottom, "MX"),
    (sram_x, stack_bottom + sram_height + lower_band, "R0"),
    (sram_x, stack_bottom + 2 * sram_height + lower_band + SRAM_BACK_GAP, "MX"),
    (sram_x, stack_top - sram_height, "R0"),
]

# Count the channel tracks
# Channel A runs between u_pair0 and u_pair1 and takes the left-edge pins of
# both. Channel B runs between u_pair1 and u_pair2 and takes the converter
# bus and the bottom-edge pins of u_pair2.
converter_ports = [t for t in block.getBTerms()
                   if t.getName().startswith("afe_") or t.getName() in ("clk_afe", "rst_afe_n")]
vertical_tracks = sum(int(CHANNEL / TRACK_PITCH[l]) for l in ("Metal2", "Metal4"))
horizontal_tracks = sum(int(CHANNEL / TRACK_PITCH[l]) for l in ("Metal3", "Metal5"))
channel_a = 2 * pins_left / vertical_tracks
channel_b = (len(converter_ports) + pins_bottom) / horizontal_tracks
pin_total = pins_left + pins_bottom
best_split = min(range(pin_total + 1),
                 key=lambda n: max(2 * n / vertical_tracks,
                                   (len(converter_ports) + pin_total - n) / horizontal_tracks))

# Report the figures
die_area = die_width * die_height
notch_area = (die_width - notch_x) * (die_height - notch_y)
free_area = die_area - notch_area - 4 * pair_width * pair_height - \
    4 * sram_width * sram_height
hub_free = hub_width * hub_height - sram_area
report = [
    f"top cells: {sum(1 for i in instances if not i.getMaster().isBlock())}, "
    f"{flops} flops, area {cell_area:.0f} um2, {scan_area:.0f} um2 after scan",
    f"ec_pair: {pair_width:.2f} x {pair_height:.2f} um, "
    f"pins {pins_left} left and {pins_bottom} bottom",
    f"die: {die_width:.2f} x {die_height:.2f} um, notch x >= {notch_x:.2f}, y >= {notch_y:.2f} "
    f"({100 * (die_width - notch_x) / die_width:.1f}% of the width, "
    f"{100 * (die_height - notch_y) / die_height:.1f}% of the height)",
    f"hub: ({hub_x0:.2f} {hub_y0:.2f}) to ({hub_x1:.2f} {hub_y1:.2f}), "
    f"{hub_width:.2f} x {hub_height:.2f} um, set by the {hub_binding}",
    "hub widths: " + ", ".join(f"{name} {value:.1f} um" for name, value in widths.items()),
    f"utilization of the hub: {100 * scan_area / hub_free:.1f}% "
    f"({scan_area:.0f} um2 over {hub_free:.0f} um2 beside the SRAMs and halos)",
    f"utilization of the free L: {100 * scan_area / free_area:.1f}% "
    f"({scan_area:.0f} um2 over {free_area:.0f} um2)",
    f"datapath bands: {lower_band:.1f} um (lower) and {upper_band:.1f} um (upper)",
    f"channel A (u_pair0 to u_pair1): {2 * pins_left} nets on {vertical_tracks} tracks, "
    f"{100 * channel_a:.0f}%",
    f"channel B (u_pair1 to u_pair2): {len(converter_ports) + pins_bottom} nets on "
    f"{horizontal_tracks} tracks, {100 * channel_b:.0f}%",
    f"balanced split: {best_split} left and {pin_total - best_split} bottom, "
    f"{100 * 2 * best_split / vertical_tracks:.0f}% and "
    f"{100 * (len(converter_ports) + pin_total - best_split) / horizontal_tracks:.0f}%",
]
for index, inst in enumerate(partitions):
    x, y, orient = slots[index]
    report.append(f"{inst.getName()}: ({x:.2f} {y:.2f}) {orient}")
with open(arguments.report, "w") as stream:
    stream.write("\n".join(report) + "\n")
for line in report:
    print(f"ec_top_floorplan: {line}")

# Write the outline settings
with open(arguments.make, "w") as stream:
    stream.write(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n")
    stream.write(f"export CORE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n")

# Write the floorplan steps
tcl = []
tcl.append("# ec_top floorplan steps, generated")
tcl.append("")
tcl.append("set block [ord::get_db_block]")
tcl.append("set tech [ord::get_db_tech]")
tcl.append("set units [$block getDbUnitsPerMicron]")
tcl.append(f"set hub_box {{{hub_x0:.2f} {hub_y0:.2f} {hub_x1:.2f} {hub_y1:.2f}}}")
tcl.append(f"set notch_box {{{notch_x:.2f} {notch_y:.2f} {die_width:.2f} {die_height:.2f}}}")
tcl.append("")

tcl.append("# Cut the rows under the notch")
tcl.append("foreach row [$block getRows] {")
tcl.append("  set box [$row getBBox]")
tcl.append(f"  if {{[$box yMin] < [expr {{round({notch_y} * $units)}}]}} {{")
tcl.append("    continue")
tcl.append("  }")
tcl.append("  set name [$row getName]")
tcl.append("  set site [$row getSite]")
tcl.append("  set origin [$row getOrigin]")
tcl.append("  set orient [$row getOrient]")
tcl.append("  set spacing [$row getSpacing]")
tcl.append(f"  set sites [expr {{int(round({notch_x} * $units - [lindex $origin 0]) / $spacing)}}]")
tcl.append("  odb::dbRow_destroy $row")
tcl.append("  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] \\")
tcl.append("    $orient HORIZONTAL $sites $spacing")
tcl.append("}")
tcl.append("")
tcl.append("# Block the notch")
tcl.append("# The analog front end owns the notch, so it gets a hard placement")
tcl.append("# blockage and an obstruction on every routing layer.")
tcl.append("create_blockage -region $notch_box")
tcl.append("foreach layer [$tech getLayers] {")
tcl.append("  if {[$layer getType] ne \"ROUTING\"} {")
tcl.append("    continue")
tcl.append("  }")
tcl.append("  odb::dbObstruction_create $block $layer \\")
tcl.append("    {*}[lmap value $notch_box {expr {round($value * $units)}}]")
tcl.append("}")
tcl.append("")

tcl.append("# Place the partitions")
for index, inst in enumerate(partitions):
    x, y, orient = slots[index]
    tcl.append(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.2f} {y:.2f}}} "
               f"-orientation {orient}")
tcl.append("")
tcl.append("# Place the trainer SRAMs")
for index, inst in enumerate(srams):
    x, y, orient = sram_slots[index]
    tcl.append(f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.2f} {y:.2f}}} "
               f"-orientation {orient}")
tcl.append("foreach inst [$block getInsts] {")
tcl.append("  if {[[$inst getMaster] isBlock]} {")
tcl.append("    $inst setPlacementStatus FIRM")
tcl.append("  }")
tcl.append("}")
tcl.append("")

# Pins
tcl.append("# Place the ports")
ports = sorted(block.getBTerms(), key=lambda t: t.getName())


def bus_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def pick(pattern):
    chosen = [t.getName() for t in ports if re.match(pattern, t.getName())]
    return sorted(chosen, key=bus_order)


assigned = set()


def take(pattern):
    names = [n for n in pick(pattern) if n not in assigned]
    assigned.update(names)
    return names


left_lower = take(r"(test_mode|scan_en|scan_in|scan_out)") + take(r"dsp_err_")
left_clock = take(r"(clk_dsp|rst_dsp_n)$")
left_upper = take(r"dsp_sym_") + take(r"dsp_out_")
top_edge = take(r"(pclk|rst_apb_n)$") + take(r"apb_")
converter = take(r"(clk_afe|rst_afe_n)$") + take(r"afe_")
leftover = [t.getName() for t in ports if t.getName() not in assigned]
if leftover:
    fail("ports without a side: " + " ".join(leftover))

pin_depth = 1.0
pin_width = 0.3


def left_pin(name, y):
    y = snap(y, TRACK_PITCH["Metal3"])
    return (f"place_pin -pin_name {{{name}}} -layer Metal3 -location {{{pin_depth / 2:.3f} {y:.3f}}} "
            f"-pin_size {{{pin_depth} {pin_width}}}")


def top_pin(name, x):
    x = snap(x, TRACK_PITCH["Metal2"])
    return (f"place_pin -pin_name {{{name}}} -layer Metal2 "
            f"-location {{{x:.3f} {die_height - pin_depth / 2:.3f}}} -pin_size {{{pin_width} {pin_depth}}}")


# The data ports fill the hub's part of the left edge, with clk_dsp and its
# reset at the middle so that the root buffer and the gates sit mid-hub.
left_names = left_lower + left_clock + left_upper
pitch = (hub_height - 20.0) / len(left_names)
clock_y = hub_y0 + hub_height / 2
start = clock_y - (len(left_lower) + 0.5) * pitch
for index, name in enumerate(left_names):
    tcl.append(left_pin(name, start + index * pitch))
    if name == "clk_dsp":
        clock_y = snap(start + index * pitch, TRACK_PITCH["Metal3"])

# The APB pins are packed at the left end of the top edge, so that the
# margin down the left edge is their shortest way to the hub.
top_pitch = 4.0
for index, name in enumerate(top_edge):
    tcl.append(top_pin(name, MARGIN_LEFT + 20.0 + index * top_pitch))

# The converter pins wrap round the notch's inner corner, clk_afe first
# next to the corner. Pins inside the die are placed without forcing them
# to its boundary.
floor_names = converter[:CONVERTER_PINS_ON_FLOOR]
wall_names = converter[CONVERTER_PINS_ON_FLOOR:]
for index, name in enumerate(floor_names):
    x = snap(notch_x + 6.0 + index * 4.8, TRACK_PITCH["Metal2"])
    tcl.append(f"place_pin -pin_name {{{name}}} -layer Metal2 "
               f"-location {{{x:.3f} {notch_y - pin_depth:.3f}}} -pin_size {{{pin_width} {pin_depth}}}")
for index, name in enumerate(wall_names):
    y = snap(notch_y + 6.0 + index * 4.2, TRACK_PITCH["Metal3"])
    tcl.append(f"place_pin -pin_name {{{name}}} -layer Metal3 "
               f"-location {{{notch_x - pin_depth:.3f} {y:.3f}}} -pin_size {{{pin_depth} {pin_width}}}")
tcl.append("")

# Fence
tcl.append("# Fence the top's cells into the hub")
tcl.append("set region [odb::dbRegion_create $block hub]")
tcl.append("$region setRegionType EXCLUSIVE")
tcl.append("odb::dbBox_create $region {*}[lmap value $hub_box {expr {round($value * $units)}}]")
tcl.append("set group [odb::dbGroup_create $region hub]")
tcl.append("foreach inst [$block getInsts] {")
tcl.append("  if {![[$inst getMaster] isBlock]} {")
tcl.append("    $group addInst $inst")
tcl.append("  }")
tcl.append("}")
tcl.append("puts \"hub fence: [llength [$group getInsts]] cells\"")

with open(arguments.tcl, "w") as stream:
    stream.write("\n".join(tcl) + "\n")

# Clock root and gates
# These are placed once the rows are cut round the macros, because a row
# that holds a fixed cell is not cut.
root_x = hub_x0 + 4.0
gate_x = hub_x0 + 30.0
tcl = []
tcl.append("# ec_top clock cell steps, generated")
tcl.append("")
tcl.append("set block [ord::get_db_block]")
tcl.append("")
tcl.append("# Place the clk_dsp root and the regional gates")
tcl.append("# The buffer's name gets a number appended, so it is taken from the result.")
tcl.append(f"set root [insert_buffer -net clk_dsp -buffer_cell {ROOT_BUFFER_MASTER} "
           f"-buffer_name clk_dsp_root -net_name clk_dsp_root_net]")
tcl.append("set root [$block findInst [get_full_name $root]]")
tcl.append("$root rename clk_dsp_root")
tcl.append("[$block findGroup hub] addInst $root")
tcl.append(f"place_on_row $root {root_x:.2f} {clock_y:.2f}")
tcl.append("# Each enable flop sits beside its gate, which keeps the enable wire short.")
for index, (inst, enable) in enumerate(zip(gates, enables)):
    y = clock_y + (index - 2) * 2 * ROW_HEIGHT
    tcl.append(f"place_on_row [$block findInst {{{inst.getName()}}}] {gate_x:.2f} {y:.2f}")
    x = gate_x + 12.0
    for cell in enable:
        tcl.append(f"place_on_row [$block findInst {{{cell.getName()}}}] {x:.2f} {y:.2f}")
        x += 22.0
tcl.append("")

with open(arguments.clock_tcl, "w") as stream:
    stream.write("\n".join(tcl) + "\n")
print(f"ec_top_floorplan: wrote {arguments.tcl}, {arguments.clock_tcl}, {arguments.make} "
      f"and {arguments.report}")
