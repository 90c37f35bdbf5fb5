#!/usr/bin/env python3
"""Netlist copy without one output port"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--port", required=True)
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

text = open(args.source).read()
head, separator, rest = text.partition(");")
if not separator:
    sys.exit(f"drop_output: no module header in {args.source}")

# Take the port off the header and keep it as a wire
header = re.sub(rf",\s*{args.port}\b|\b{args.port}\s*,", "", head, count=1)
declaration = re.compile(rf"output\s*(\[[^\]]*\])?\s*{args.port}\s*;")
if header == head or not declaration.search(rest):
    sys.exit(f"drop_output: output {args.port} not found in {args.source}")
rest = declaration.sub(lambda match: f"wire {match.group(1) or ''} {args.port};", rest, count=1)

open(args.target, "w").write(header + separator + rest)
print(f"drop_output: {args.port} taken off {args.target}")
