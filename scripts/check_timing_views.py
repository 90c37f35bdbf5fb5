#!/usr/bin/env python3
"""Corner order of timing views."""

import argparse
import re
import sys

CORNERS = ("slow", "typ", "fast")


def corner_figures(path):
    with open(path) as handle:
        text = handle.read()
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.eE+-]+)\s*;", text, re.M)
    if not voltage:
        raise ValueError(f"{path} has no nom_voltage")
    delays = []
    for table in re.findall(r"timing_type\s*:\s*max_clock_tree_path\s*;.*?values\s*\(\s*\"([^\"]+)\"", text, re.S):
        delays.extend(float(value) for value in table.split(","))
    if not delays:
        raise ValueError(f"{path} has no max_clock_tree_path table")
    return float(voltage.group(1)), sum(delays) / len(delays)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", nargs=4, action="append", required=True, metavar=("LEVEL", "SLOW", "TYP", "FAST"),
                        help="a level's slow, typical and fast Liberty files")
    args = parser.parse_args()

    failed = False
    for level, *paths in args.views:
        try:
            figures = [corner_figures(path) for path in paths]
        except (OSError, ValueError) as error:
            print(f"timing views: FAIL {level} {error}")
            failed = True
            continue
        voltages = [voltage for voltage, _ in figures]
        delays = [delay for _, delay in figures]
        text = ", ".join(f"{corner} {voltage:.2f} V and {delay:.3f} ns"
                         for corner, voltage, delay in zip(CORNERS, voltages, delays))
        # The slow corner has the lowest voltage and the longest clock tree
        # path, so any view that holds another corner's delays breaks the order.
        if voltages == sorted(set(voltages)) and delays == sorted(set(delays), reverse=True):
            print(f"timing views: {level} clock tree path by corner: {text}")
        else:
            print(f"timing views: FAIL {level} corners out of order: {text}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
