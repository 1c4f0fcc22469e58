#!/usr/bin/env python3
"""Copy of a flat netlist with outputs of the top module turned into plain wires."""

import argparse
import re
import sys


def drop_outputs(text, top, names):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"module {top} not found")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"no port {' '.join(missing)} on {top}")
    kept = ",\n    ".join(port for port in ports if port not in names)
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{name};", body)
        if count != 1:
            sys.exit(f"output {name} of {top} declared {count} times")
    return text[:header.start(1)] + kept + text[header.end(1):body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", action="append", required=True, dest="outputs")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.copy, "w") as target:
        target.write(drop_outputs(text, args.top, args.outputs))


if __name__ == "__main__":
    main()
