#!/usr/bin/env python3
"""Writes a copy of a DEF with a component turned or moved, or a pin moved to the north edge."""

import argparse
import re
import sys

COMPONENT = r"^(\s*- {name} \S+ \+ (?:FIXED|PLACED|FIRM|COVER) \( )(-?\d+) (-?\d+)( \) )(\w+)( ;)$"
PIN_START = r"^\s*- {name} \+ NET "
PIN_PLACED = re.compile(r"^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)( ;)$")


def fail(text):
    print(f"damage_def: {text}")
    sys.exit(1)


def component(lines, name):
    pattern = re.compile(COMPONENT.format(name=re.escape(name)))
    found = [index for index, line in enumerate(lines) if pattern.match(line)]
    if len(found) != 1:
        fail(f"component {name} found {len(found)} times with a placement on its line")
    return found[0], pattern.match(lines[found[0]])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--orient", nargs=2, metavar=("COMPONENT", "ORIENTATION"), action="append", default=[])
    parser.add_argument("--move", nargs=3, metavar=("COMPONENT", "DX_UM", "DY_UM"), action="append", default=[])
    parser.add_argument("--pin-north", metavar="PIN", action="append", default=[])
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", "\n".join(lines[:50]), re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", "\n".join(lines[:50]), re.M)
    if not units or not die:
        fail("no UNITS or DIEAREA line in the header")
    dbu = int(units.group(1))
    die_top = int(die.group(4))

    for name, orientation in args.orient:
        index, found = component(lines, name)
        lines[index] = f"{found.group(1)}{found.group(2)} {found.group(3)}{found.group(4)}{orientation}{found.group(6)}"
        print(f"{name}: {found.group(5)} turned to {orientation}")

    for name, dx, dy in args.move:
        index, found = component(lines, name)
        x = int(found.group(2)) + round(float(dx) * dbu)
        y = int(found.group(3)) + round(float(dy) * dbu)
        lines[index] = f"{found.group(1)}{x} {y}{found.group(4)}{found.group(5)}{found.group(6)}"
        print(f"{name}: moved by {dx} um, {dy} um to ({x} {y})")

    # A pin's placement follows its PORT lines; it is put against the north edge, turned S.
    for name in args.pin_north:
        start = re.compile(PIN_START.format(name=re.escape(name)))
        starts = [index for index, line in enumerate(lines) if start.match(line)]
        if len(starts) != 1:
            fail(f"pin {name} found {len(starts)} times")
        for index in range(starts[0] + 1, min(starts[0] + 20, len(lines))):
            found = PIN_PLACED.match(lines[index])
            if found:
                break
        else:
            fail(f"pin {name} has no placement within its next lines")
        y = die_top - int(found.group(3))
        lines[index] = f"{found.group(1)}{found.group(2)} {y}{found.group(4)}S{found.group(6)}"
        print(f"{name}: moved from y {found.group(3)} to y {y}, turned S")

    if not (args.orient or args.move or args.pin_north):
        fail("nothing to change")
    open(args.target, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
