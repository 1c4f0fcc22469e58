#!/usr/bin/env python3
"""Collects the flat timing sessions into one summary and one segment table."""

import re
import sys
from pathlib import Path

SEGMENT_COUNT = 33
GROUP_COUNT = 52
PORT_COUNT = 132
NUMBER = r"-?\d+(?:\.\d+)?"
SUMMARY = re.compile(rf"^(\w+)\s+(\w+)\s+setup_wns\s+({NUMBER})\s+setup_tns\s+({NUMBER})"
                     rf"\s+hold_wns\s+({NUMBER})\s+hold_tns\s+({NUMBER})$")
REFERENCE = re.compile(rf"^reference (\w+)\s+at\s+({NUMBER}) top_mean\s+({NUMBER}) flat_mean\s+({NUMBER}) pin (\S+)$")
UNCLOCKED = re.compile(r"^unclocked registers (\d+) of (\d+)$")
SEGMENT = re.compile(rf"^(.+?)\s+(\d+)\s+({NUMBER})\s+({NUMBER})$")
GROUP = re.compile(rf"^(.+?)\s+(\S+)\s+(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\d+)$")


class Incomplete(Exception):
    pass


def lines_of(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Incomplete(f"{path.name} missing or empty")
    return path.read_text().splitlines()


def read_summary(folder, mode, corner):
    lines = lines_of(folder / "summary.txt")
    if len(lines) != 4:
        raise Incomplete(f"summary.txt has {len(lines)} lines, not 4")
    found = SUMMARY.match(lines[0])
    if not found or found.group(1) != mode or found.group(2) != corner:
        raise Incomplete(f"summary.txt: unread line '{lines[0]}'")
    figures = dict(zip(("setup_wns", "setup_tns", "hold_wns", "hold_tns"), map(float, found.groups()[2:])))
    found = UNCLOCKED.match(lines[1])
    if not found:
        raise Incomplete(f"summary.txt: unread line '{lines[1]}'")
    figures["unclocked"] = int(found.group(1))
    figures["registers"] = int(found.group(2))
    references = {}
    for line in lines[2:]:
        found = REFERENCE.match(line)
        if not found:
            raise Incomplete(f"summary.txt: unread line '{line}'")
        clock, at, top_mean, flat_mean, pin = found.groups()
        references[clock] = (float(at), float(top_mean), float(flat_mean), pin)
    if set(references) != {"clk", "ring_clk"}:
        raise Incomplete("summary.txt: a reference line is missing")
    return figures, references


def read_segments(folder):
    lines = lines_of(folder / "segments.txt")
    if lines[0].split() != ["segment", "nets", "setup_ps", "hold_ps"]:
        raise Incomplete("segments.txt: no header")
    rows = []
    for line in lines[1:]:
        found = SEGMENT.match(line)
        if not found:
            raise Incomplete(f"segments.txt: no figure in '{line}'")
        rows.append((found.group(1), int(found.group(2)), float(found.group(3)), float(found.group(4))))
    if len(rows) != SEGMENT_COUNT:
        raise Incomplete(f"segments.txt has {len(rows)} segments, not {SEGMENT_COUNT}")
    nets = lines_of(folder / "segment_nets.txt")
    if [line.split("\t")[0] for line in nets] != [row[0] for row in rows]:
        raise Incomplete("segment_nets.txt does not follow segments.txt")
    return rows


def read_groups(folder):
    lines = lines_of(folder / "port_registers.txt")
    if lines[0].split()[:2] != ["group", "clock"]:
        raise Incomplete("port_registers.txt: no header")
    unclocked = 0
    for line in lines[1:]:
        found = GROUP.match(line)
        if not found:
            raise Incomplete(f"port_registers.txt: no arrival in '{line}'")
        unclocked += int(found.group(8))
    if len(lines) - 1 != GROUP_COUNT:
        raise Incomplete(f"port_registers.txt has {len(lines) - 1} groups, not {GROUP_COUNT}")
    return unclocked


def read_parasitics(folder):
    lines = lines_of(folder / "parasitics.txt")
    files = {}
    for line in lines[:2]:
        found = re.match(r"^spef (top|core) (\S+)$", line)
        if not found:
            raise Incomplete(f"parasitics.txt: unread line '{line}'")
        files[found.group(1)] = found.group(2)
    found = re.match(r"^drivers_without_parasitics (\d+) with_loads (\d+)$", lines[2]) if len(lines) > 2 else None
    if len(files) != 2 or not found:
        raise Incomplete("parasitics.txt: no count of drivers without parasitics")
    loaded = int(found.group(2))
    if len(lines) != 3 + loaded:
        raise Incomplete(f"parasitics.txt has {len(lines) - 3} loaded drivers listed, not {loaded}")
    return files, loaded


def read_ports(folder):
    lines = lines_of(folder / "port_paths.txt")
    if lines[0].split()[:3] != ["port", "kind", "flat_ps"]:
        raise Incomplete("port_paths.txt: no header")
    for line in lines[1:]:
        if not re.match(rf"^\S+\s+(setup|output)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)\s+{NUMBER}\s+\S+$", line):
            raise Incomplete(f"port_paths.txt: unread line '{line}'")
    if len(lines) - 1 != PORT_COUNT:
        raise Incomplete(f"port_paths.txt has {len(lines) - 1} ports, not {PORT_COUNT}")


def read_reports(folder):
    for name in ("worst_paths.rpt", "boundary_paths.rpt"):
        text = "\n".join(lines_of(folder / name))
        if not re.search(r"^Endpoint\s+Delay\s+Delay\s+Slack", text, re.M):
            raise Incomplete(f"{name}: no endpoint table")
        if not re.search(r"slack \((MET|VIOLATED)\)", text):
            raise Incomplete(f"{name}: no path")
    lines_of(folder / "constraints.sdc")


def main():
    build = Path(sys.argv[1])
    runs = sys.argv[2:]
    failed = False
    results = {}
    for run in runs:
        mode, corner = run.rsplit("_", 1)
        folder = build / run
        status = build / f"{run}.status"
        try:
            if not status.is_file() or status.read_text().strip() != "0":
                raise Incomplete(f"session ended with status {status.read_text().strip() if status.is_file() else 'unknown'}")
            figures, references = read_summary(folder, mode, corner)
            segments = read_segments(folder)
            unclocked = read_groups(folder)
            read_reports(folder)
            spefs, loaded = read_parasitics(folder)
            read_ports(folder)
        except Incomplete as fault:
            print(f"flat timing {run}: incomplete, {fault} (see {build / run}.log)")
            failed = True
            continue
        results[run] = (figures, references, segments, unclocked)
        if loaded:
            print(f"flat timing {run}: {loaded} drivers of loaded nets have no parasitics (see {folder}/parasitics.txt)")
            failed = True
        print(f"flat timing {run}: parasitics {spefs['top']} and {spefs['core']}")

    summary = [f"{'mode':6} {'corner':6} {'setup_wns':>10} {'setup_tns':>10} {'hold_wns':>9} {'hold_tns':>9}"
               f"  {'clk ref':>8} {'top mean':>8} {'flat mean':>9}  {'ring ref':>8} {'top mean':>8} {'flat mean':>9}"]
    for run, (figures, references, segments, unclocked) in results.items():
        mode, corner = run.rsplit("_", 1)
        clock = references["clk"]
        ring = references["ring_clk"]
        summary.append(f"{mode:6} {corner:6} {figures['setup_wns']:10.1f} {figures['setup_tns']:10.1f}"
                       f" {figures['hold_wns']:9.1f} {figures['hold_tns']:9.1f}"
                       f"  {clock[0]:8.1f} {clock[1]:8.1f} {clock[2]:9.1f}  {ring[0]:8.1f} {ring[1]:8.1f} {ring[2]:9.1f}")
        if figures["setup_wns"] < 0 or figures["hold_wns"] < 0:
            print(f"flat timing {run}: negative slack (setup {figures['setup_wns']:.1f} ps, hold {figures['hold_wns']:.1f} ps)")
            failed = True
        if unclocked:
            print(f"flat timing {run}: {unclocked} port registers get no clock arrival")
            failed = True
        if figures["unclocked"]:
            print(f"flat timing {run}: {figures['unclocked']} of {figures['registers']} registers get no clock")
            failed = True
    for run, (figures, references, segments, unclocked) in results.items():
        for clock, (at, top_mean, flat_mean, pin) in references.items():
            summary.append(f"reference {run} {clock}: {pin}")
    (build / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))

    table = []
    modes = sorted({run.rsplit("_", 1)[0] for run in results}, key=lambda mode: runs.index(f"{mode}_SS") if f"{mode}_SS" in runs else 0)
    for mode in modes:
        columns = [run for run in runs if run.rsplit("_", 1)[0] == mode and run in results]
        header = f"{mode + ' segment':30} {'nets':>5}" + "".join(
            f" {'setup ' + run.rsplit('_', 1)[1]:>9} {'hold ' + run.rsplit('_', 1)[1]:>9}" for run in columns)
        table.append(header)
        names = [row[0] for row in results[columns[0]][2]]
        for index, name in enumerate(names):
            line = f"{name:30} {results[columns[0]][2][index][1]:5d}"
            for run in columns:
                row = results[run][2][index]
                if row[0] != name:
                    print(f"flat timing {run}: segments in another order")
                    failed = True
                line += f" {row[2]:9.1f} {row[3]:9.1f}"
            table.append(line)
        table.append("")
    (build / "segments.txt").write_text("\n".join(table))
    print("\n".join(table))

    if len(results) != len(runs):
        failed = True
    print("flat timing: " + ("failed" if failed else "met, every section read"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
