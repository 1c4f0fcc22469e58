#!/usr/bin/env python3
"""Writes a copy of a Liberty view with one arc or one port taken out."""

import re
import sys
from pathlib import Path


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("unbalanced braces")


def main():
    damage, source, target = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    text = source.read_text()
    if damage == "port":
        name = "egress_valid"
        start = text.index(f'pin("{name}")')
        text = text[:start] + text[group_end(text, start):]
        print(f"{target.name}: port {name} taken out")
    elif damage == "arc":
        name = "ingress_data[5]"
        pin = text.index(f'pin("{name}")')
        pin_end = group_end(text, pin)
        found = re.search(r"timing\(\)\s*\{[^{}]*timing_type : setup_rising;", text[pin:pin_end])
        if not found:
            raise SystemExit(f"{name} has no setup arc to take out")
        start = pin + found.start()
        text = text[:start] + text[group_end(text, start):]
        print(f"{target.name}: setup arc of {name} taken out")
    elif damage == "corner":
        # The slow view under the fast view's name, as a session with both corners loaded wrote it
        text = re.sub(r"library\s*\(\s*\"?kasai_nc_SS\"?\s*\)", "library (kasai_nc_FF)", text, count=1)
        if "kasai_nc_FF" not in text:
            raise SystemExit("no library kasai_nc_SS to rename")
        print(f"{target.name}: the SS view's delays under the FF view's name")
    else:
        raise SystemExit(f"unknown damage {damage}")
    target.write_text(text)


if __name__ == "__main__":
    main()
