#!/usr/bin/env python3
"""Hold buffers by the endpoint that binds them, from the slack tables of flow/hold_slacks.tcl."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


def endpoint_class(master, pin):
    if master.startswith("fake"):
        if "addr" in pin:
            return "macro address"
        if pin in ("ce_in", "we_in", "ren_in", "wen_in"):
            return "macro enable"
        return "macro data"
    if re.match(r"(SDF|DFF|DHL|DLL)", master):
        if pin == "SI":
            return "scan shift"
        if pin == "SE":
            return "scan enable"
        return "register data"
    if master.startswith("ICG"):
        return "clock gate enable"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", type=Path, nargs="+", help="one table a mode and corner")
    args = parser.parse_args()

    worst = defaultdict(lambda: (float("inf"), None, None))
    buffers = set()
    for table in args.tables:
        if not table.is_file():
            print(f"hold classes: missing {table}")
            sys.exit(1)
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if len(fields) != 5:
                print(f"hold classes: unparsed line in {table}: {line}")
                sys.exit(1)
            buffer, inst, master, pin, slack = fields
            buffers.add(buffer)
            if slack == "none":
                continue
            value = float(slack)
            if value < worst[buffer][0]:
                worst[buffer] = (value, master, pin, table.stem)
    counts = Counter()
    tables = Counter()
    for buffer in buffers:
        entry = worst[buffer]
        if entry[1] is None:
            counts["no timed endpoint"] += 1
            continue
        counts[endpoint_class(entry[1], entry[2])] += 1
        tables[entry[3]] += 1
    print(f"hold_buffers {len(buffers)}")
    for name, count in counts.most_common():
        print(f"binding_endpoint {name:18s} {count}")
    for name, count in tables.most_common():
        print(f"binding_mode_corner {name:10s} {count}")


if __name__ == "__main__":
    main()
