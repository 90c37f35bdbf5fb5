#!/usr/bin/env python3
"""Clock report document."""

import argparse
import hashlib
import os
import re
import sys

REQUIRED = ["limit", "input", "derate", "count", "behind", "gated", "clock", "group", "trunk", "pin", "enable",
            "verdict"]
FIELDS = {"limit": 2, "input": 2, "derate": 2, "count": 2, "behind": 3, "gated": 4, "clock": 11, "group": 5,
          "trunk": 4, "pin": 6, "enable": 8, "sram": 4, "verdict": 3}


class ReportError(Exception):
    pass


def read_results(path):
    records = {kind: [] for kind in FIELDS}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in FIELDS or len(fields) - 1 != FIELDS[kind]:
                raise ReportError(f"{path}:{number}: cannot read '{line.strip()}'")
            records[kind].append(fields[1:])
    missing = [kind for kind in REQUIRED if not records[kind]]
    if missing:
        raise ReportError(f"{path} has no {', '.join(missing)} records")
    return records


def level_paths(values, name):
    paths = {}
    for value in values:
        level, _, path = value.partition("=")
        if not path:
            raise ReportError(f"--{name} wants LEVEL=PATH, got '{value}'")
        paths[level] = path
    return paths


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# Hash the wires without the date that the extractor writes into the header,
# so that the page changes only when a wire does
def wire_checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE "):
                digest.update(line)
    return digest.hexdigest()


def capacitance_scale(spef):
    with open(spef) as handle:
        head = handle.read(4000)
    match = re.search(r"^\*C_UNIT\s+([0-9.]+)\s+PF", head, re.M)
    if not match:
        raise ReportError(f"{spef} has no *C_UNIT line in its header")
    return float(match.group(1))


def ns(value, digits=3):
    return "-" if value == "-" else f"{float(value):.{digits}f}"


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--checksums", required=True, help="sha256sum lines of the inputs, taken before the run")
    parser.add_argument("--output", required=True)
    parser.add_argument("--database", action="append", default=[], help="LEVEL=PATH of a final database")
    parser.add_argument("--parasitics", action="append", default=[], help="LEVEL=FOLDER of its extracted wires")
    parser.add_argument("--repo", required=True)
    args = parser.parse_args()

    print(f"clock_report_doc: reading {args.results}")
    records = read_results(args.results)
    databases = level_paths(args.database, "database")
    parasitics = level_paths(args.parasitics, "parasitics")
    if sorted(databases) != ["ec_pair", "ec_top"] or sorted(parasitics) != ["ec_pair", "ec_top"]:
        raise ReportError("name the database and the parasitics folder of both ec_pair and ec_top")
    inputs = {}
    libraries = []
    for name, path in records["input"]:
        if name == "REPORT_LIBS":
            libraries.append(path)
        else:
            inputs[name] = path
    limits = {name: float(value) for name, value in records["limit"]}
    results_time = os.path.getmtime(args.results)

    def shown(path):
        prefix = args.repo.rstrip("/") + "/"
        return path[len(prefix):] if path.startswith(prefix) else path

    # Check that no input changed during the run
    checksums = {}
    with open(args.checksums) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"^([0-9a-f]{64})  (.+)$", line.rstrip("\n"))
            if not match:
                raise ReportError(f"{args.checksums}:{number}: cannot read '{line.strip()}'")
            checksums[os.path.realpath(match.group(2))] = match.group(1)
    print(f"clock_report_doc: checking {len(checksums)} inputs against their checksums before the run")
    for path, digest in checksums.items():
        if not os.path.isfile(path) or sha256(path) != digest:
            raise ReportError(f"{path} has changed since the clock report started")

    def checksum(path):
        if os.path.realpath(path) not in checksums:
            raise ReportError(f"{path} has no checksum in {args.checksums}")
        return checksums[os.path.realpath(path)]

    # Tie the wires and netlists to the databases
    print("clock_report_doc: checking the inputs against the final databases")
    source_rows = []
    for level in ("ec_pair", "ec_top"):
        database = databases[level]
        netlist = inputs["REPORT_PAIR_NETLIST" if level == "ec_pair" else "REPORT_TOP_NETLIST"]
        spef = inputs["REPORT_PAIR_SPEF" if level == "ec_pair" else "REPORT_TOP_SPEF"]
        for path in (database, netlist, spef):
            if not os.path.isfile(path):
                raise ReportError(f"{path} is missing")
        stamp_file = os.path.join(parasitics[level], "database")
        if not os.path.isfile(stamp_file):
            raise ReportError(f"{stamp_file} is missing, so the wires cannot be tied to a database")
        with open(stamp_file) as handle:
            extracted_from = handle.read().split()[0]
        if os.path.realpath(extracted_from) != os.path.realpath(database):
            raise ReportError(f"{spef} was extracted from {extracted_from}, not from {database}")
        if os.path.realpath(os.path.dirname(spef)) != os.path.realpath(parasitics[level]):
            raise ReportError(f"{spef} is not in {parasitics[level]}")
        for path in (netlist, spef):
            if os.path.getmtime(path) < os.path.getmtime(database):
                raise ReportError(f"{path} is older than {database}")
            if os.path.getmtime(path) > results_time:
                raise ReportError(f"{path} is newer than the clock figures in {args.results}")
        if os.path.getmtime(database) > results_time:
            raise ReportError(f"{database} is newer than the clock figures in {args.results}")
        scale = capacitance_scale(spef)
        source_rows.append([level, "database", f"``{shown(database)}``",
                            f"SHA-256 ``{checksum(database)[:16]}``"])
        source_rows.append([level, "netlist", f"``{shown(netlist)}``",
                            f"SHA-256 ``{checksum(netlist)[:16]}``"])
        source_rows.append([level, "wires", f"``{shown(spef)}``",
                            f"SHA-256 ``{wire_checksum(spef)[:16]}`` without the header date, "
                            f"capacitance {scale:.2f} times the extracted value"])

    # Idle power, if it was run on the same netlists and wires
    power = None
    power_reason = ""
    if not os.path.isfile(args.power):
        power_reason = f"``make idle-power`` has left no result in ``{shown(args.power)}``"
    else:
        power = {}
        with open(args.power) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] in ("ratio", "full", "idle", "activity", "held") and len(fields) >= 3:
                    power[fields[0]] = fields[1:]
                elif fields[0] == "input" and len(fields) == 3:
                    power.setdefault("inputs", {})[fields[1]] = fields[2]
                else:
                    raise ReportError(f"{args.power}:{number}: cannot read '{line.strip()}'")
        for kind in ("ratio", "full", "idle", "activity", "inputs"):
            if kind not in power:
                raise ReportError(f"{args.power} has no {kind} line")
        power_time = os.path.getmtime(args.power)
        for name in ("REPORT_PAIR_NETLIST", "REPORT_TOP_NETLIST", "REPORT_PAIR_SPEF", "REPORT_TOP_SPEF"):
            used = power["inputs"].get(name, "")
            if os.path.realpath(used) != os.path.realpath(inputs[name]):
                power_reason = power_reason or (f"the last idle power run read ``{used}``, "
                                                f"not ``{shown(inputs[name])}``")
            elif os.path.getmtime(inputs[name]) > power_time:
                power_reason = power_reason or f"``{shown(inputs[name])}`` is newer than the last idle power run"
        activity = power["inputs"].get("POWER_ACTIVITY", "")
        simulated = {}
        if os.path.isfile(activity + ".netlists"):
            with open(activity + ".netlists") as handle:
                for line in handle:
                    digest, _, path = line.strip().partition("  ")
                    simulated[os.path.realpath(path)] = digest
        if not simulated:
            power_reason = power_reason or f"its activity ``{shown(activity)}`` does not record its netlists"
        for name in ("REPORT_PAIR_NETLIST", "REPORT_TOP_NETLIST"):
            if simulated and simulated.get(os.path.realpath(inputs[name])) != checksum(inputs[name]):
                power_reason = power_reason or (f"its activity ``{shown(activity)}`` was simulated on another "
                                                f"``{os.path.basename(inputs[name])}``")
        if power_reason:
            power = None

    # Collect figures
    clocks = {row[0]: row for row in records["clock"]}
    for name in ("clk_dsp", "clk_afe", "pclk"):
        if name not in clocks:
            raise ReportError(f"{args.results} has no figures for {name}")
    gated, dsp_total, share, gated_status = records["gated"][0]
    verdict, targets, failures = records["verdict"][0]
    trunks = records["trunk"]
    enables = records["enable"]
    counts = dict(records["count"])
    derates = " and ".join(f"{options.replace('-', '').replace('_delay', '')} {float(value):.2f}"
                           for options, value in records["derate"])
    trunk_values = [float(row[2]) for row in trunks if row[2] != "-"]
    setups = [float(row[1]) for row in enables if row[1] != "-"]
    holds = [float(row[2]) for row in enables if row[2] != "-"]

    def overall(rows, index):
        return "PASS" if rows and all(row[index] == "PASS" for row in rows) else "FAIL"

    def span(values):
        return f"{min(values):.3f} to {max(values):.3f} ns" if values else "none timed"

    trunk_target = limits["trunk_target"]
    trunk_tolerance = limits["trunk_tolerance"]
    dsp = clocks["clk_dsp"]
    lines = [
        ":orphan:",
        "",
        "Clock report",
        "============",
        "",
        ".. Generated by make clock-report from scripts/clock_report.tcl and",
        "   scripts/clock_report_doc.py. Edits are lost at the next run.",
        "",
        "clk_dsp enters ec_top at its port and runs through the pre-gate trunk to five",
        "regional clock gates. Four of them drive a trunk each to one partition's clock",
        "pin, and the fifth drives the trainer. Ungated registers hang on a tap of",
        "their own. clk_afe and pclk have plain trees. The figures below are measured",
        "across both levels, with every copy of ec_pair linked to the partition's own",
        "routed netlist and wires, so that each register is seen at its own clock pin.",
        "",
        "This page is generated by ``make clock-report``, which runs",
        "``scripts/clock_report.tcl`` in the timer and writes the page from its",
        "results, so do not edit it by hand. The figures are at the slow corner, in the",
        "functional mode, with propagated clocks and the derates that the constraints",
        f"set ({derates}). Clock arrivals are the late ones. The overall verdict of",
        f"the run is **{verdict}**, with {failures} of {targets} targets missed.",
        "",
        "Summary",
        "-------",
        "",
    ]
    summary = [
        ["trunk latency, clk_dsp port to each regional gate output",
         f"{trunk_target:.1f} +/- {trunk_tolerance:.1f} ns", span(trunk_values), overall(trunks, 3)],
        ["regional gate enable slack, setup and hold, no exception", "at least 0 ns",
         f"setup {min(setups):.3f} ns, hold {min(holds):.3f} ns worst" if setups and holds else "not timed",
         overall(enables, 6)],
        ["clk_dsp insertion delay, both levels", f"at most {float(dsp[8]):.1f} ns", f"{ns(dsp[3])} ns", dsp[9]],
        ["clk_dsp skew, both levels", f"at most {limits['skew']:.1f} ns", f"{ns(dsp[4])} ns", dsp[10]],
    ]
    for name in ("clk_afe", "pclk"):
        row = clocks[name]
        summary.append([f"{name} insertion delay and skew",
                        f"at most {float(row[8]):.1f} ns and {limits['skew']:.1f} ns",
                        f"{ns(row[3])} ns and {ns(row[4])} ns",
                        "PASS" if row[9] == row[10] == "PASS" else "FAIL"])
    summary.append(["clk_dsp registers behind a regional gate", f"at least {100 * limits['gated_share']:.0f}%",
                    f"{100 * float(share):.1f}% ({gated} of {dsp_total})", gated_status])
    if power:
        ratio, ratio_limit, ratio_status = power["ratio"]
        summary.append(["idle standard-cell power, all pairs down, against full load",
                        f"at most {100 * float(ratio_limit):.0f}%", f"{100 * float(ratio):.1f}%", ratio_status])
    else:
        summary.append(["idle standard-cell power, all pairs down, against full load", "-",
                        "not run on these databases", "NOT RUN"])
    lines += table(["target", "limit", "measured", "status"], summary, [40, 18, 28, 14])

    # Trunks
    lines += [
        "Trunks",
        "------",
        "",
        "The trunk latency is the arrival at each gate's GCLK output, counted from",
        "the clk_dsp port.",
        "",
    ]
    lines += table(["gate", "drives", "arrival at GCLK (ns)", "status"],
                   [[f"``{gate}``", served.replace(",", ", "), ns(arrival), status]
                    for gate, served, arrival, status in trunks])
    lines += [
        "Each partition's clock pin is a pin of the hierarchy, which the timer does",
        "not time. Its arrival is read at the partition's first clock buffer, so it",
        "includes the short wire inside the partition from the pin to that buffer.",
        "",
    ]
    lines += table(["partition", "arrival at the pin (ns)", "read at", "driven by", "behind gate"],
                   [[copy, ns(arrival), f"``{first}``", f"``{driver}``", f"``{root}``"]
                    for copy, first, driver, arrival, root, _ in records["pin"]])

    # Enables
    lines += [
        "Gate enables",
        "------------",
        "",
        "Each enable is timed by the gate's own setup and hold checks against the",
        "launch and capture edges of clk_dsp. A path delay, a false path or a",
        "multicycle path on an enable fails it whatever its slack. The insertion",
        "delays are the late clock arrivals at the launch flop's clock pin and at the",
        "gate's CLK pin.",
        "",
    ]
    lines += table(["gate", "launch flop", "launch insertion (ns)", "gate insertion (ns)", "setup slack (ns)",
                    "hold slack (ns)", "status"],
                   [[f"``{gate}``", f"``{launch}``", ns(launch_clock), ns(gate_clock), ns(setup), ns(hold),
                     status if note == "-" else f"{status} ({note.replace(',', ', ')})"]
                    for gate, setup, hold, launch, launch_clock, gate_clock, status, note in enables])

    # Insertion and skew
    lines += [
        "Insertion delay and skew",
        "------------------------",
        "",
        "Insertion delay is the latest register clock arrival, and skew the spread",
        "between the earliest and the latest. clk_dsp is taken over the registers of",
        "both levels. Clock gates and SRAMs are left out.",
        "",
    ]
    clock_rows = []
    for name in ("clk_dsp", "clk_afe", "pclk"):
        row = clocks[name]
        clock_rows.append([name, row[1], f"{ns(row[3])} (at most {float(row[8]):.1f})",
                           f"{ns(row[4])} (at most {limits['skew']:.1f})",
                           "PASS" if row[9] == row[10] == "PASS" else "FAIL"])
    lines += table(["clock", "registers", "insertion delay (ns)", "skew (ns)", "status"], clock_rows)
    lines += [f"The earliest clk_dsp register is ``{dsp[6]}`` and the latest ``{dsp[7]}``.", ""]
    lines += table(["clk_dsp registers", "count", "earliest (ns)", "latest (ns)", "mean (ns)"],
                   [[level.replace("ec_top ", "ec_top, "), count, ns(early), ns(late), ns(mean)]
                    for level, count, early, late, mean in records["group"]])

    # Gated share
    lines += [
        "Gated registers",
        "---------------",
        "",
        "A clk_dsp register counts as gated when its clock traces back through",
        "buffers, inverters and delay cells to a regional gate.",
        "",
    ]
    behind_rows = [[f"``{name}``" if not name.startswith("ungated") else name.replace(":", ", root at the "),
                    where.replace(",", ", "), count] for name, count, where in records["behind"]]
    behind_rows.append(["all clk_dsp registers", "both levels", counts.get("clk_dsp_registers", dsp_total)])
    lines += table(["behind", "registers in", "registers"], behind_rows)
    lines += [f"{gated} of {dsp_total} clk_dsp registers, {100 * float(share):.1f}%, are behind a regional gate.", ""]

    # SRAM clocks
    read_ports = [row for row in records["sram"] if row[2] != "-"]
    written = len(records["sram"]) - len(read_ports)
    if read_ports:
        lines += [
            "SRAM clock pins",
            "---------------",
            "",
            f"An SRAM's read clock may arrive up to {limits['sram_early']:.1f} ns ahead of the latest",
            f"register that captures its data. {written} write-only ports have no limit",
            "and are left out of the table.",
            "",
        ]
        lines += table(["SRAM clock pin", "arrival (ns)", "ahead of its capture (ns)", "status"],
                       [[f"``{pin}``", ns(arrival), ns(early), status] for pin, arrival, early, status in read_ports])

    # Idle power
    lines += ["Idle power", "----------", ""]
    if power:
        full_cells, full_sram = power["full"][:2]
        idle_cells, idle_sram = power["idle"][:2]
        duration, drivers = power["activity"][:2]
        ratio, ratio_limit, ratio_status = power["ratio"]
        held = power.get("held", ["-", "-"])
        lines += [
            "The idle ratio is the standard-cell power with all four pairs down against",
            "the four-pair full load, both from the testbench's workload activity on the",
            "routed netlists and the same wires as above. For the idle case the five",
            "regional gates are stopped, and everything that they and the constant inputs",
            f"hold still gets no toggles ({held[0]} registers and SRAMs, {held[1]} drivers).",
            "It was measured by ``make idle-power``, over",
            f"{float(duration):.1f} us of activity on {drivers} drivers.",
            "",
        ]
        lines += table(["case", "standard cells (mW)", "SRAMs (mW)"],
                       [["four-pair full load", f"{1e3 * float(full_cells):.3f}", f"{1e3 * float(full_sram):.3f}"],
                        ["all pairs down", f"{1e3 * float(idle_cells):.3f}", f"{1e3 * float(idle_sram):.3f}"]])
        lines += [f"The ratio is {100 * float(ratio):.1f}%, against at most {100 * float(ratio_limit):.0f}% "
                  f"({ratio_status}).", ""]
    else:
        lines += [
            "The idle ratio has **not been run** on these databases, because",
            f"{power_reason}. ``make idle-power`` measures it with a gate-level",
            "workload simulation of both routed netlists, which takes long, and",
            "then writes it into this page.",
            "",
        ]

    # Inputs
    lines += [
        "Inputs",
        "------",
        "",
        f"The timer read the constraints ``{shown(inputs['REPORT_SDC'])}`` and the slow Liberty files",
        ", ".join(f"``{os.path.basename(path)}``" for path in libraries) + ".",
        "Each level's wires were extracted from its final database by",
        "``make parasitics`` and scaled to the slow corner.",
        "",
    ]
    lines += table(["level", "file", "path", "checksum"], source_rows, [10, 10, 50, 30])

    text = "\n".join(lines).rstrip("\n") + "\n"
    partial = args.output + ".part"
    with open(partial, "w") as handle:
        handle.write(text)
    os.replace(partial, args.output)
    print(f"clock_report_doc: wrote {args.output}, verdict {verdict}, idle ratio "
          + (f"{100 * float(power['ratio'][0]):.1f}%" if power else f"not run ({power_reason})"))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReportError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"clock_report_doc: FAIL {error}")
        sys.exit(1)
