#!/usr/bin/env python3
"""Faulty copies of a floorplan DEF"""

import argparse
import re
import sys


def unit_scale(text):
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    return int(match.group(1)) if match else 1000


def components(text):
    """Yield (start, end, name, master) of each placed component."""
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)[^;]*;", section.group(1), re.S):
        yield section.start(1) + entry.start(), section.start(1) + entry.end(), entry.group(1), entry.group(2)


def rotate(text, master):
    # Turn the lowest instance of the master a quarter turn
    found = [(start, end, name) for start, end, name, kind in components(text) if kind == master]
    if not found:
        sys.exit(f"break_def: no placed instance of {master}")
    lowest = min(found, key=lambda item: int(re.search(r"\(\s*-?\d+\s+(-?\d+)\s*\)", text[item[0]:item[1]]).group(1)))
    start, end, name = lowest
    entry = re.sub(r"(\(\s*-?\d+\s+-?\d+\s*\)\s+)(\S+)(\s*;)", r"\1W\3", text[start:end])
    print(f"break_def: {name.replace(chr(92), '')} turned to W (R90)")
    return text[:start] + entry + text[end:]


def move_pin(text, pin):
    # Move the pin to the middle of the die's top edge
    die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             text).groups()]
    x = (die[0] + die[2]) // 2
    y = die[3] - unit_scale(text) // 2
    match = re.search(r"^\s*-\s+%s\s+\+\s+NET[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)" % re.escape(pin),
                      text, re.M | re.S)
    if not match:
        sys.exit(f"break_def: no placed pin {pin}")
    entry = re.sub(r"\(\s*-?\d+\s+-?\d+\s*\)$", f"( {x} {y} )", match.group(0))
    print(f"break_def: pin {pin} moved to ({x / unit_scale(text):.2f} {y / unit_scale(text):.2f})")
    return text[:match.start()] + entry + text[match.end():]


def shift(text, instance, microns):
    # Move one component to the right
    for start, end, name, _ in components(text):
        if name.replace("\\", "") != instance:
            continue
        entry = text[start:end]
        place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        x = int(place.group(1)) + round(microns * unit_scale(text))
        entry = entry[:place.start()] + f"( {x} {place.group(2)} )" + entry[place.end():]
        print(f"break_def: {instance} moved {microns:g} um to the right")
        return text[:start] + entry + text[end:]
    sys.exit(f"break_def: no placed component {instance}")


def main():
    parser = argparse.ArgumentParser(description="Write a floorplan DEF with one fault.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--rotate", metavar="MASTER", help="turn the lowest instance of MASTER by 90 degrees")
    fault.add_argument("--move-pin", metavar="PIN", help="move PIN to the middle of the top edge")
    fault.add_argument("--shift", nargs=2, metavar=("INSTANCE", "UM"), help="move INSTANCE to the right")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        text = handle.read()
    if arguments.rotate:
        text = rotate(text, arguments.rotate)
    elif arguments.move_pin:
        text = move_pin(text, arguments.move_pin)
    else:
        text = shift(text, arguments.shift[0], float(arguments.shift[1]))
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
