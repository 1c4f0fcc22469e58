#!/usr/bin/env python3
"""Power of a level by group and threshold-voltage class, from a sign-off power run."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SELDOM = 0.01
PARTS = ("internal_w", "switching_w", "leakage_w")


def fail(text):
    print(f"power breakdown: {text}")
    print("POWER BREAKDOWN FAILED")
    sys.exit(1)


def group_of(instance, cell):
    if cell.startswith("fake"):
        return "macros"
    if cell.startswith("ICG") or instance.startswith(("clkbuf", "clkload", "clock_memory")):
        return "clock network"
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        return "registers"
    if re.match(r"(TAP|FILL|DECAP)", cell):
        return "fill and taps"
    return "combinational"


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)] if match else "macro"


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, required=True, help="output folder of the level's sign-off run")
    args = parser.parse_args()

    table = args.signoff / "power" / "instances.tsv"
    activity_file = args.signoff / "activity" / "activity.tcl"
    report_file = args.signoff / "report.json"
    for path in (table, activity_file, report_file):
        if not path.is_file():
            fail(f"missing {path}")
    report = json.loads(report_file.read_text())
    figures = report.get("figures", {})
    if "power_mw" not in figures or "macro_power_mw" not in figures:
        fail("the sign-off report has no power figures")
    activity = read_activity(activity_file)
    if not activity:
        fail(f"no activity lines in {activity_file}")

    lines = table.read_text().splitlines()
    header = lines[0].split("\t")
    if header[:2] != ["instance", "cell"] or not set(PARTS) <= set(header):
        fail(f"unexpected header in {table}")
    columns = {name: header.index(name) for name in PARTS}

    groups = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    classes = defaultdict(lambda: [0.0, 0])
    register_total = 0.0
    seldom_power = 0.0
    seldom_count = 0
    free_running = 0
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"unparsed line in {table}: {line}")
        instance, cell = fields[0], fields[1]
        parts = [float(fields[columns[name]]) for name in PARTS]
        group = group_of(instance, cell)
        entry = groups[group]
        for index, value in enumerate(parts):
            entry[index] += value
        entry[3] += 1
        if group != "fill and taps":
            classes[vt_of(cell)][0] += sum(parts)
            classes[vt_of(cell)][1] += 1
        if group == "registers":
            register_total += sum(parts)
            name = instance.replace("/", ".")
            clock = activity.get(f"{name}.CLK")
            output = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
            if clock is None or output is None:
                fail(f"no activity on the clock or output pin of {instance}")
            # a clock pin toggles twice a cycle and a data output once a change
            if clock > 0 and output / (clock / 2) < SELDOM:
                seldom_count += 1
                seldom_power += sum(parts)
                if clock >= 0.99 * activity.get("clk", clock):
                    free_running += 1

    total_mw = figures["power_mw"]
    estimate_mw = figures["macro_power_mw"] - 1e3 * sum(groups["macros"][:3])
    print(f"total {total_mw:.2f} mW (sign-off figure)")
    print(f"{'group':16s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}")
    listed = 0.0
    for group in ("macros", "clock network", "registers", "combinational"):
        internal, switching, leakage, count = groups[group]
        total = 1e3 * (internal + switching + leakage)
        listed += total
        print(f"{group:16s} {count:7d} {1e3 * internal:9.2f} {1e3 * switching:9.2f} {1e3 * leakage:9.3f} {total:9.2f}")
    print(f"{'macro estimates':16s} {'':7s} {'':9s} {'':9s} {'':9s} {estimate_mw:9.2f}")
    listed += estimate_mw
    if abs(listed - total_mw) > 0.05:
        fail(f"groups add up to {listed:.2f} mW, not the sign-off figure")
    print(f"{'vt class':16s} {'cells':>7s} {'total mW':>9s}")
    for vt in ("RVT", "LVT", "SLVT", "macro"):
        print(f"{vt:16s} {classes[vt][1]:7d} {1e3 * classes[vt][0]:9.2f}")
    print(f"registers changing in under {100 * SELDOM:.0f}% of their clock's cycles: {seldom_count} of "
          f"{groups['registers'][3]}, {1e3 * seldom_power:.2f} of {1e3 * register_total:.2f} mW, "
          f"{free_running} of them on a free-running clock")


if __name__ == "__main__":
    main()
