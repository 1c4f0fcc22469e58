#!/usr/bin/env python3
"""Hold buffers on the top's event-port paths, from the reports of port_window.tcl."""

import json
import statistics
import sys


def read_paths(name):
    with open(name) as file:
        checks = json.load(file)["checks"]
    if not checks:
        sys.exit(f"port window: no paths in {name}")
    paths = {}
    for check in checks:
        buffers = {}
        previous = None
        for point in check["source_path"]:
            if not (point["pin"].endswith("/Y") or point["instance"] == ""):
                continue
            arrival = point["arrival"] * 1e12
            if previous is not None and point["instance"].startswith("hold"):
                buffers[point["instance"]] = arrival - previous
            previous = arrival
        paths[check["endpoint"]] = (check["slack"] * 1e12, check["startpoint"], buffers)
    return paths


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: port_window.py SS.json FF.json ROWS")
    setup = read_paths(sys.argv[1])
    hold = read_paths(sys.argv[2])
    rows = int(sys.argv[3])
    missing = sorted(set(setup) - set(hold))
    if missing:
        sys.exit(f"port window: {len(missing)} endpoints without a hold path, first {missing[0]}")

    # SS over FF delay of the hold buffers that both paths of an endpoint share
    ratios = []
    for end, (_, _, buffers) in setup.items():
        for name, delay in buffers.items():
            fast = hold[end][2].get(name)
            if fast:
                ratios.append(delay / fast)
    if not ratios:
        sys.exit("port window: no hold buffer on both paths of any endpoint")
    ratio = statistics.median(ratios)

    table = []
    for end, (slack, start, buffers) in setup.items():
        hold_slack, hold_start, hold_buffers = hold[end]
        off_path = sum(delay for name, delay in buffers.items() if name not in hold_buffers)
        balanced = (slack + ratio * hold_slack) / (1 + ratio)
        moved = (slack + off_path + ratio * hold_slack) / (1 + ratio)
        table.append((slack, hold_slack, sum(buffers.values()), off_path, balanced, end, start, hold_start, moved))
    table.sort()
    least = min(table, key=lambda row: row[4])
    least_moved = min(table, key=lambda row: row[8])

    carrying = sum(1 for row in table if row[2] > 0)
    print(f"endpoints {len(table)}, with hold buffers on the worst setup path {carrying}")
    print(f"hold buffers on the worst setup path at SS: {min(r[2] for r in table):.0f} to {max(r[2] for r in table):.0f} ps")
    print(f"SS over FF delay of a shared hold buffer: median {ratio:.2f} over {len(ratios)} buffers")
    print(f"least balanced margin: {least[4]:.1f} ps at {least[5]}")
    print(f"least balanced margin with the buffers off the hold path moved: {least_moved[8]:.1f} ps at {least_moved[5]}")
    print()
    print(f"{'endpoint':58} {'setup SS':>8} {'hold FF':>8} {'buffers':>8} {'off hold':>8} {'balanced':>8}  setup from / hold from")
    for slack, hold_slack, buffers, off_path, balanced, end, start, hold_start, _ in table[:rows]:
        print(f"{end:58} {slack:8.1f} {hold_slack:8.1f} {buffers:8.0f} {off_path:8.0f} {balanced:8.1f}  {start} / {hold_start}")


main()
