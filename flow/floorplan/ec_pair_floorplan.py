# ec_pair floorplan generator

import argparse
import math
import re
import sys

import odb
from openroad import Design, Tech

# Column of SRAMs from top to bottom, with the pattern that finds each
# instance under its lane or history module and its orientation.
SRAM_COLUMN = [
    ("lane0", r"lane_?0\b|lane_?0[._/]", "R0"),
    ("lane1", r"lane_?1\b|lane_?1[._/]", "MX"),
    ("lane2", r"lane_?2\b|lane_?2[._/]", "R0"),
    ("history", r"hist", "MX"),
]

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_Y = 0.42


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ec_pair")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--corridor", type=float, default=220.0)
    parser.add_argument("--halo", type=float, default=15.0)
    parser.add_argument("--gap", type=float, default=15.0)
    parser.add_argument("--margin-x", type=float, default=4.8)
    parser.add_argument("--margin-y", type=float, default=ROW_HEIGHT)
    parser.add_argument("--make-out", required=True)
    parser.add_argument("--tcl-out", required=True)
    return parser.parse_args()


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def scan_twin(name):
    """Name of the scan flop that replaces a plain flop, or None."""
    match = re.match(r"sg13g2_(dfrbpq?)_(\d)$", name)
    if not match:
        return None
    return "sg13g2_s%s_%s" % (match.group(1), match.group(2))


def main():
    args = parse_arguments()

    # Load the netlist
    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    for lib in args.lib:
        tech.readLiberty(lib)
    design = Design(tech)
    design.readVerilog(args.netlist)
    design.link(args.top)
    block = design.getBlock()
    database = design.getDb()
    dbu = block.getDbUnitsPerMicron()

    def master_area(master):
        return master.getWidth() * master.getHeight() / dbu / dbu

    # Sum the cell area after scan insertion
    cell_area = 0.0
    scan_area = 0.0
    flops = 0
    srams = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            srams.append(inst)
            continue
        area = master_area(master)
        cell_area += area
        if design.isSequential(master):
            twin_name = scan_twin(master.getName())
            if twin_name is None:
                continue
            twin = database.findMaster(twin_name)
            if twin is None:
                sys.exit("floorplan: scan twin %s is not in the LEF" % twin_name)
            scan_area += master_area(twin)
            cell_area -= area
            flops += 1
    post_scan_area = cell_area + scan_area
    print("floorplan: %d cells, %d flops, %.0f um2 after scan" % (
        sum(1 for _ in block.getInsts()) - len(srams), flops, post_scan_area))

    # Find the SRAMs of the column
    column = []
    for role, pattern, orient in SRAM_COLUMN:
        found = [inst for inst in srams if re.search(pattern, inst.getName())]
        if len(found) != 1:
            names = ", ".join(inst.getName() for inst in srams)
            sys.exit("floorplan: %s matches %d SRAMs among: %s" % (role, len(found), names))
        column.append((role, found[0], orient))
    if len(srams) != len(SRAM_COLUMN):
        sys.exit("floorplan: expected %d SRAMs, found %d" % (len(SRAM_COLUMN), len(srams)))
    sram_width = column[0][1].getMaster().getWidth() / dbu
    sram_height = column[0][1].getMaster().getHeight() / dbu
    macro_area = sum(master_area(inst.getMaster()) for _, inst, _ in column)

    # Size the core
    # The SRAM column stands flush with the right edge, and the corridor on
    # the left takes the frame control, the load port and the replica sum.
    core_width = snap_up(sram_width + args.halo + args.corridor, SITE_WIDTH)
    core_area = post_scan_area / args.utilization + macro_area
    core_height = snap_up(core_area / core_width, ROW_HEIGHT)
    core_x0 = args.margin_x
    core_y0 = args.margin_y
    core_x1 = core_x0 + core_width
    core_y1 = core_y0 + core_height
    die_width = core_x1 + args.margin_x
    die_height = core_y1 + args.margin_y
    utilization = post_scan_area / (core_width * core_height - macro_area)

    # Stack the column
    # lane 0 and lane 1 face each other across the upper band, lane 2 and
    # the history SRAM across the lower band. The backs of lane 1 and lane 2
    # stand one gap apart.
    band = (core_height - 4 * sram_height - args.gap) / 2
    if band < 60.0:
        sys.exit("floorplan: bands of %.1f um are too thin for the lanes" % band)
    x = core_x0 + snap_down(core_width - sram_width, SITE_WIDTH)
    tops = [
        core_y1,
        core_y1 - sram_height - band,
        core_y1 - 2 * sram_height - band - args.gap,
        core_y0 + sram_height,
    ]
    places = []
    for (role, inst, orient), top in zip(column, tops):
        y = core_y0 + snap_down(top - sram_height - core_y0, TRACK_Y)
        places.append((role, inst.getName(), orient, x, y))

    # Write the make settings
    with open(args.make_out, "w") as out:
        out.write("# ec_pair outline from %s\n" % args.netlist)
        out.write("export DIE_AREA = 0 0 %.2f %.2f\n" % (die_width, die_height))
        out.write("export CORE_AREA = %.2f %.2f %.2f %.2f\n" % (core_x0, core_y0, core_x1, core_y1))

    # Write the plan for the hooks
    with open(args.tcl_out, "w") as out:
        out.write("# ec_pair floorplan plan from %s\n" % args.netlist)
        out.write("set ::floorplan_cell_area %.1f\n" % post_scan_area)
        out.write("set ::floorplan_utilization %.4f\n" % args.utilization)
        out.write("set ::floorplan_core {%.2f %.2f %.2f %.2f}\n" % (core_x0, core_y0, core_x1, core_y1))
        out.write("set ::floorplan_srams {\n")
        for role, name, orient, x, y in places:
            out.write("    %s {%s %s %.3f %.3f}\n" % (role, "{" + name + "}", orient, x, y))
        out.write("}\n")

    print("floorplan: core %.2f x %.2f um, die %.2f x %.2f um" % (core_width, core_height, die_width, die_height))
    print("floorplan: utilization %.1f%% of the free core, bands of %.1f um" % (100 * utilization, band))
    for role, name, orient, x, y in places:
        print("floorplan: %-8s %-3s at (%.2f, %.2f) %s" % (role, orient, x, y, name))


main()
