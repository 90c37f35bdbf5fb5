#!/usr/bin/env python3
"""Faulty copies of a scan netlist"""

import argparse
import re
import sys


def instance_blocks(lines):
    """Yield (first, last) line indexes of each cell instance."""
    start = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"^\s*sg13g2_\w+\s+\S+\s*\(", line):
            start = index
        if start is not None and line.rstrip().endswith(");"):
            yield start, index
            start = None


def cut_link(lines, position):
    flops = [block for block in instance_blocks(lines) if re.match(r"^\s*sg13g2_sdf", lines[block[0]])]
    if position >= len(flops):
        sys.exit(f"break_netlist: only {len(flops)} scan flops")
    first, last = flops[position]
    for index in range(first, last + 1):
        if ".SCD(" in lines[index]:
            lines[index] = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", lines[index])
            name = lines[first].split()[1]
            print(f"break_netlist: SCD of {name} tied low")
            return
    sys.exit("break_netlist: no SCD pin found")


def remove_reset_bypass(lines):
    # Tie the select of the reset synchronizer's test mux to the synchronizer side
    for first, last in instance_blocks(lines):
        block = "".join(lines[first:last + 1])
        if re.match(r"^\s*sg13g2_mux2", lines[first]) and re.search(r"\.A0\(\\?\S*reset_sync\.stage2\s*\)", block):
            for index in range(first, last + 1):
                lines[index] = re.sub(r"\.S\([^)]*\)", ".S(1'b0)", lines[index])
            print(f"break_netlist: reset bypass {lines[first].split()[1]} held on the synchronizer")
            return
    sys.exit("break_netlist: no reset bypass mux found")


def main():
    parser = argparse.ArgumentParser(description="Write a netlist with one scan fault.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut-link", type=int, metavar="N", help="tie low the SCD of the Nth scan flop")
    fault.add_argument("--no-reset-bypass", action="store_true", help="let the reset synchronizer act in test mode")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        lines = handle.readlines()
    if arguments.cut_link is not None:
        cut_link(lines, arguments.cut_link)
    else:
        remove_reset_bypass(lines)
    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
