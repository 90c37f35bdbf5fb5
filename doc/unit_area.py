# Cells per RTL unit

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

BEGIN = ".. unit-area begin"
END = ".. unit-area end"
COMMAND = "make unit-area"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}
STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.S)

# Plan and limits of each level
# The plan's estimates are those of the design specification, the ceilings
# those locked in the sign-off limits, and synthesis may hold 1.5 times a
# ceiling, buffers and ties aside.
PLAN = {"ec_pair": 13000, "ec_top": 17000}
CEILING = {"ec_pair": 26000, "ec_top": 34000}
ALLOWANCE = 1.5

# Units of each level
# A unit is an instance path below the level's top, and a path with a
# trailing * takes every instance whose path starts with it. Cells that no
# unit takes are the level's own.
UNITS = {
    "ec_pair": [
        ("lanes 0 and 1", "ec_pair_lane", ["u_lane0", "u_lane1"]),
        ("lane 2", "ec_pair_lane", ["u_lane2"]),
        ("history", "ec_pair_history", ["u_history"]),
        ("load port", "ec_pair_load_port", ["u_load_port"]),
        ("frame control", "ec_pair_frame_control", ["u_frame_control"]),
        ("replica sum", "ec_pair_replica", ["u_replica"]),
        ("reset synchronizer", "ec_reset_sync", ["u_reset_sync"]),
    ],
    "ec_top": [
        ("trainer column", "ec_trainer_column", ["u_trainer/g_column*"]),
        ("trainer divider", "ec_trainer_divider", ["u_trainer/u_divider"]),
        ("trainer regressor streams", "ec_trainer_regressor", ["u_trainer/u_old_stream", "u_trainer/u_new_stream"]),
        ("trainer SRAM wrappers", "ec_sram_1p256x64", ["u_trainer/g_sram*"]),
        ("trainer scalar unit and control", "ec_trainer", ["u_trainer"]),
        ("partition ports", "ec_hub_port", ["gen_port*"]),
        ("receive path", "ec_hub_receive", ["u_receive"]),
        ("error path", "ec_hub_error", ["u_error"]),
        ("link, dsp side of the FIFOs", "ec_hub_link", ["u_link"]),
        ("converter side of the FIFOs", "ec_hub_converter", ["u_converter"]),
        ("APB registers", "ec_hub_registers", ["u_registers"]),
        ("APB bridge", "ec_hub_apb", ["u_apb"]),
        ("frame settings", "ec_hub_settings", ["u_settings"]),
        ("training switch and pattern", "ec_hub_train", ["u_train"]),
        ("gate control and regional gates", "ec_hub_gates", ["u_gates"]),
        ("reset synchronizers", "ec_reset_sync", ["u_reset_*"]),
        ("APB reset synchronizer in clk_dsp", "ec_sync_bit", ["u_sync_apb_reset"]),
    ],
}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the table of cells per RTL unit.")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty file for the areas")
    parser.add_argument("--level", action="append", required=True,
                        help="LEVEL=NETLIST, a netlist synthesized with its modules kept")
    parser.add_argument("--results", required=True, help="sign-off figures with synth_cells per level")
    parser.add_argument("--rtl-top", default="rtl/top/ec_top.sv", help="source of TRAIN_COLUMNS")
    parser.add_argument("--document", required=True, help="document that holds the table")
    return parser.parse_args()


def fail(message):
    print(f"unit_area: {message}", file=sys.stderr)
    sys.exit(1)


def read_areas(path):
    areas = {}
    cell = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if match and cell is not None and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, flags=re.S):
        name = match.group(1)
        body = match.group(2)
        instances = []
        for statement in body.split(";")[1:]:
            found = STATEMENT.match(statement)
            if not found or found.group(1) in KEYWORDS:
                continue
            master, instance = found.group(1), found.group(2)
            instances.append((master, instance.lstrip("\\").strip()))
        modules[name] = instances
    return modules


def cell_totals(modules, areas, name, cache):
    if name in cache:
        return cache[name]
    cells = flops = 0
    area = 0.0
    for master, _ in modules.get(name, []):
        if master in modules:
            sub = cell_totals(modules, areas, master, cache)
            cells += sub[0]
            flops += sub[1]
            area += sub[2]
        elif master.startswith("sg13g2_"):
            cells += 1
            flops += master.startswith("sg13g2_dfrbp")
            area += areas.get(master, 0.0)
    cache[name] = (cells, flops, area)
    return cache[name]


def instance_paths(modules, top):
    paths = {}

    def walk(module, prefix):
        for master, instance in modules.get(module, []):
            if master in modules:
                path = f"{prefix}{instance}"
                paths[path] = master
                walk(master, f"{path}/")

    walk(top, "")
    return paths


def own_totals(modules, areas, module):
    cells = flops = 0
    area = 0.0
    for master, _ in modules[module]:
        if master.startswith("sg13g2_"):
            cells += 1
            flops += master.startswith("sg13g2_dfrbp")
            area += areas.get(master, 0.0)
    return cells, flops, area


def matches(path, pattern):
    if pattern.endswith("*"):
        return path.startswith(pattern[:-1])
    return path == pattern


def direct(path, pattern):
    prefix = pattern.rstrip("*")
    return matches(path, pattern) and "/" not in path[len(prefix):]


def level_units(level, netlist, areas):
    modules = read_netlist(netlist)
    if level not in modules:
        fail(f"{netlist} has no module {level}")
    cache = {}
    paths = instance_paths(modules, level)
    print(f"unit_area: {level}: {len(modules)} modules, {len(paths)} module instances in {netlist}")

    # Give each module instance to the most specific unit that names it
    owner = {}
    for index, (_, _, patterns) in enumerate(UNITS[level]):
        for path in paths:
            if any(matches(path, p) for p in patterns) and path not in owner:
                owner[path] = index
    for path in sorted(paths, key=len):
        if path not in owner:
            parent = path.rsplit("/", 1)[0] if "/" in path else None
            if parent in owner:
                owner[path] = owner[parent]

    rows = []
    totals = defaultdict(lambda: [0, 0, 0.0, 0])
    for path, module in paths.items():
        if path not in owner:
            continue
        cells, flops, area = own_totals(modules, areas, module)
        entry = totals[owner[path]]
        entry[0] += cells
        entry[1] += flops
        entry[2] += area
        if any(direct(path, p) for p in UNITS[level][owner[path]][2]):
            entry[3] += 1
    for index, (label, source, patterns) in enumerate(UNITS[level]):
        cells, flops, area, count = totals[index]
        if cells == 0 and count == 0:
            fail(f"{level}: no instance of {patterns}")
        rows.append((label, source, count, cells, flops, area))

    cells, flops, area = own_totals(modules, areas, level)
    rows.append((f"{level}'s own cells", "ports, ties and glue", 1, cells, flops, area))
    whole = cell_totals(modules, areas, level, cache)
    if sum(r[3] for r in rows) != whole[0]:
        fail(f"{level}: the units hold {sum(r[3] for r in rows)} cells of {whole[0]}")
    for label, _, count, cells, flops, area in rows:
        print(f"unit_area: {level}: {label}: {cells} cells, {flops} flops, {area:.0f} um2")
    return rows, whole


def read_results(path):
    counts = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            if row["figure"] == "synth_cells":
                counts[row["name"]] = int(float(row["value"]))
    return counts


def train_columns(path):
    match = re.search(r"parameter\s+int\s+TRAIN_COLUMNS\s*=\s*(\d+)", open(path).read())
    if not match:
        fail(f"no TRAIN_COLUMNS in {path}")
    return int(match.group(1))


def number(value):
    return f"{value:,}"


def unit_table(level, rows, whole, columns):
    title = f"Cells per unit of {level}"
    if level == "ec_top":
        title += f", TRAIN_COLUMNS = {columns}"
    lines = [
        f".. list-table:: {title} (generated by ``{COMMAND}``)",
        "   :header-rows: 1",
        "",
        "   * - unit",
        "     - RTL module",
        "     - instances",
        "     - cells",
        "     - flops",
        "     - area (um2)",
        "     - share of the level",
    ]
    for label, source, count, cells, flops, area in rows:
        lines += [
            f"   * - {label}",
            f"     - {source}",
            f"     - {count}",
            f"     - {number(cells)}",
            f"     - {number(flops)}",
            f"     - {number(round(area))}",
            f"     - {100 * cells / whole[0]:.1f}%",
        ]
    lines += [
        "   * - sum of the units",
        "     -",
        "     -",
        f"     - {number(whole[0])}",
        f"     - {number(whole[1])}",
        f"     - {number(round(whole[2]))}",
        "     - 100%",
        "",
    ]
    return lines


def level_table(wholes, synthesized, columns):
    lines = [
        f".. list-table:: Planned against synthesized cells, TRAIN_COLUMNS = {columns} "
        f"(generated by ``{COMMAND}``)",
        "   :header-rows: 1",
        "",
        "   * - level",
        "     - plan",
        "     - synthesized flat, sign-off record",
        "     - sum of the units",
        "     - locked ceiling",
        f"     - allowed at synthesis ({ALLOWANCE:g} x ceiling, buffers and ties aside)",
        "     - synthesized over plan",
    ]
    for level, whole in wholes.items():
        flat = synthesized[level]
        lines += [
            f"   * - {level}",
            f"     - {number(PLAN[level])}",
            f"     - {number(flat)}",
            f"     - {number(whole[0])}",
            f"     - {number(CEILING[level])}",
            f"     - {number(round(ALLOWANCE * CEILING[level]))}",
            f"     - {flat / PLAN[level]:.2f}",
        ]
    lines.append("")
    return lines


def write_document(path, lines):
    text = open(path).read()
    if BEGIN not in text or END not in text:
        fail(f"{path} has no '{BEGIN}' and '{END}' lines")
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    block = "\n".join([BEGIN, ""] + lines + [END])
    with open(path, "w") as stream:
        stream.write(head + block + tail)
    print(f"unit_area: wrote the tables into {path}")


def main():
    arguments = parse_arguments()
    areas = read_areas(arguments.liberty)
    print(f"unit_area: {len(areas)} cell areas from {arguments.liberty}")
    synthesized = read_results(arguments.results)
    columns = train_columns(arguments.rtl_top)

    lines = []
    wholes = {}
    for item in arguments.level:
        level, netlist = item.split("=", 1)
        if level not in UNITS:
            fail(f"no units are listed for {level}")
        if level not in synthesized:
            fail(f"{arguments.results} has no synth_cells for {level}")
        rows, whole = level_units(level, netlist, areas)
        wholes[level] = whole
        lines += unit_table(level, rows, whole, columns)
        print(f"unit_area: {level}: {whole[0]} cells in the units against {synthesized[level]} "
              f"synthesized flat ({100 * (whole[0] / synthesized[level] - 1):+.1f}%)")

    lines = level_table(wholes, synthesized, columns) + lines
    write_document(arguments.document, lines)


if __name__ == "__main__":
    main()
