#!/usr/bin/env python3
"""Endpoint slacks of the flow's stages against sign-off's, by stage and endpoint class."""

import argparse
import json
import statistics
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    print(f"correlation: {message}")
    sys.exit(1)


def endpoint_class(name, master):
    pin = name.rsplit("/", 1)[-1]
    if master == "port":
        return "port"
    if master.startswith("fake") or master == "neuron_core":
        return "macro pin"
    if master.startswith("ICG"):
        return "clock gate enable"
    if pin == "SI":
        return "scan input"
    if pin in ("RESETN", "SETN"):
        return "register reset"
    if pin in ("D", "SE"):
        return "register data"
    return "other"


def read_flow(path):
    """check -> endpoint -> (slack ps, master)"""
    if not path.is_file():
        fail(f"missing flow table {path}")
    table = defaultdict(dict)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("setup", "hold"):
            fail(f"unparsed line {number} in {path}: {line}")
        check, name, master, slack = fields
        try:
            value = float(slack)
        except ValueError:
            fail(f"unparsed slack on line {number} in {path}: {line}")
        old = table[check].get(name)
        if old is None or value < old[0]:
            table[check][name] = (value, master)
    for check in ("setup", "hold"):
        if not table[check]:
            fail(f"no {check} endpoints in {path}")
    return table


def read_signoff(path):
    """side -> endpoint -> slack ps, and the worst lines, from sign-off's timing facts"""
    if not path.is_file():
        fail(f"missing sign-off timing facts {path}")
    ends = {"max": {}, "min": {}}
    worst = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) < 6 or fields[1] not in ends:
                fail(f"unparsed slack line {number} in {path}")
            try:
                value = float(fields[4]) * 1000.0
            except ValueError:
                fail(f"unparsed slack line {number} in {path}")
            side = ends[fields[1]]
            name = fields[5]
            if name not in side or value < side[name]:
                side[name] = value
        elif fields[0] == "worst":
            if len(fields) != 3 or fields[1] not in ends:
                fail(f"unparsed worst line {number} in {path}")
            worst[fields[1]] = float(fields[2]) * 1000.0
    for side in ("max", "min"):
        if not ends[side]:
            fail(f"no {side} slack section in {path}")
        if side not in worst:
            fail(f"no worst {side} line in {path}")
    return ends, worst


def read_last(path):
    """worst setup and hold of one mode and corner of the flow's last reading"""
    if not path.is_file():
        fail(f"missing last reading {path}")
    worst = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in ("setup", "hold"):
            fail(f"unparsed line {number} in {path}: {line}")
        try:
            value = float(fields[2])
        except ValueError:
            fail(f"unparsed slack on line {number} in {path}: {line}")
        worst[fields[0]] = min(value, worst.get(fields[0], value))
    for check in ("setup", "hold"):
        if check not in worst:
            fail(f"no {check} endpoints in {path}")
    return worst


def tables(result):
    """stage offsets by class, and the last reading, as reStructuredText tables"""
    lines = ["Offsets are the flow's slack less sign-off's, in ps, for endpoints found in both.", ""]
    rule = "=========  =====  ==================  ======  =======  ======  =======  =======  ======  ======="
    lines += [rule,
              "Stage      Check  Endpoint class      Count   Mean     Spread  P10      P90      Near    Near",
              "                                                                                 worst   mean",
              rule]
    for stage in result["stages"]:
        for check, data in stage["checks"].items():
            for cls, values in data["classes"].items():
                near = data["near"].get(cls, {"count": 0, "mean": 0.0})
                near_mean = f"{near['mean']:+7.1f}" if near["count"] else "      -"
                lines.append(f"{stage['stage']:9s}  {check:5s}  {cls:18s}  {values['count']:6d}  {values['mean']:+7.1f}  "
                             f"{values['sd']:6.1f}  {values['p10']:+7.1f}  {values['p90']:+7.1f}  {near['count']:6d}  {near_mean}")
    lines += [rule, ""]
    if "last" in result:
        rule = "=====  ======  ==========  ==========  ==========  =========="
        lines += [rule,
                  "Mode   Corner  Flow setup  Sign-off    Flow hold   Sign-off",
                  "                           setup                   hold",
                  rule]
        for row in result["last"]:
            lines.append(f"{row['mode']:5s}  {row['corner']:6s}  {row['flow_setup']:+10.1f}  {row['signoff_setup']:+10.1f}  "
                         f"{row['flow_hold']:+10.1f}  {row['signoff_hold']:+10.1f}")
        lines += [rule, ""]
    return "\n".join(lines)


def spread(values):
    ordered = sorted(values)
    count = len(ordered)
    return {
        "count": count,
        "mean": statistics.fmean(ordered),
        "sd": statistics.pstdev(ordered) if count > 1 else 0.0,
        "p10": ordered[int(0.1 * (count - 1))],
        "p90": ordered[int(0.9 * (count - 1))],
        "min": ordered[0],
        "max": ordered[-1],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", type=Path, required=True, help="the level's sign-off output folder")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=TABLE",
                        help="a stage's table from flow/correlation.tcl, in flow order")
    parser.add_argument("--window", type=float, default=60.0,
                        help="endpoints whose sign-off slack lies within this many ps of the worst count alone")
    parser.add_argument("--json", type=Path, required=True)
    parser.add_argument("--largest", type=int, default=12)
    parser.add_argument("--last", type=Path, help="folder of the flow's last reading, MODE_CORNER.tsv")
    parser.add_argument("--rst", type=Path, help="tables in reStructuredText")
    args = parser.parse_args()
    if not args.stage:
        fail("no stage tables given")

    # setup at SS and hold at FF, in each mode; scan inputs hold in shift
    signoff = {}
    worst = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            signoff[mode, corner], worst[mode, corner] = read_signoff(
                args.signoff / "timing" / mode / corner / "sta.tsv")

    result = {"stages": [], "worst_signoff": {f"{m}/{c}": w for (m, c), w in worst.items()}}
    for entry in args.stage:
        if "=" not in entry:
            fail(f"stage argument without a table: {entry}")
        stage, table_path = entry.split("=", 1)
        flow = read_flow(Path(table_path))
        stage_result = {"stage": stage, "checks": {}}
        for check, side, corner in (("setup", "max", "SS"), ("hold", "min", "FF")):
            by_class = defaultdict(list)
            near_class = defaultdict(list)
            pairs = []
            unmatched = 0
            for name, (slack, master) in flow[check].items():
                cls = endpoint_class(name, master)
                mode = "shift" if (cls == "scan input" and check == "hold") else "func"
                reference = signoff[mode, corner][side].get(name)
                if reference is None:
                    unmatched += 1
                    continue
                offset = slack - reference
                by_class[cls].append(offset)
                if reference < worst[mode, corner][side] + args.window:
                    near_class[cls].append(offset)
                pairs.append((abs(offset), offset, name, cls, mode, slack, reference))
            if not pairs:
                fail(f"stage {stage}: no {check} endpoint matches sign-off's")
            pairs.sort(reverse=True)
            flow_worst = min(value for value, _ in flow[check].values())
            stage_result["checks"][check] = {
                "flow_worst": flow_worst,
                "unmatched": unmatched,
                "all": spread([p[1] for p in pairs]),
                "classes": {cls: spread(values) for cls, values in sorted(by_class.items())},
                "near": {cls: spread(values) for cls, values in sorted(near_class.items())},
                "largest": [
                    {"endpoint": p[2], "class": p[3], "mode": p[4], "flow": p[5], "signoff": p[6], "offset": p[1]}
                    for p in pairs[: args.largest]
                ],
            }
        result["stages"].append(stage_result)

    # The flow's last reading against sign-off's worst, every mode and corner
    if args.last:
        result["last"] = []
        for mode in ("func", "shift"):
            for corner in ("SS", "TT", "FF"):
                _, signoff_worst = read_signoff(args.signoff / "timing" / mode / corner / "sta.tsv")
                flow_worst = read_last(args.last / f"{mode}_{corner}.tsv")
                result["last"].append({
                    "mode": mode, "corner": corner,
                    "flow_setup": flow_worst["setup"], "signoff_setup": signoff_worst["max"],
                    "flow_hold": flow_worst["hold"], "signoff_hold": signoff_worst["min"],
                })

    args.json.parent.mkdir(parents=True, exist_ok=True)
    args.json.write_text(json.dumps(result, indent=1))
    if args.rst:
        args.rst.write_text(tables(result))

    # Summary
    print("sign-off worst: " + ", ".join(f"{key} setup {value['max']:+.1f} hold {value['min']:+.1f}"
                                         for key, value in result["worst_signoff"].items()))
    for stage_result in result["stages"]:
        for check, data in stage_result["checks"].items():
            print(f"{stage_result['stage']:8s} {check:5s} flow worst {data['flow_worst']:+7.1f} ps, "
                  f"offset mean {data['all']['mean']:+6.1f} sd {data['all']['sd']:5.1f} over {data['all']['count']} "
                  f"({data['unmatched']} not in sign-off)")
            for cls, values in data["classes"].items():
                near = data["near"].get(cls)
                near_text = f", near worst {near['count']} mean {near['mean']:+6.1f}" if near else ""
                print(f"    {cls:18s} {values['count']:6d} mean {values['mean']:+6.1f} sd {values['sd']:5.1f} "
                      f"p10 {values['p10']:+6.1f} p90 {values['p90']:+6.1f}{near_text}")


if __name__ == "__main__":
    main()
