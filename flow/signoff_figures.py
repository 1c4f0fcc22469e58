#!/usr/bin/env python3
"""Figures of the routed levels that the sign-off command does not judge, each with its bound."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64", "fakeram7_128x64")
CORNERS = ("SS", "FF")
VERDICT = re.compile(r"^(PASS|FAIL) (\S+)\s+(.*)$")
INSERTION = re.compile(r"^insertion_(\S+) (.*)$")
HOP = re.compile(r"^(.+?)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
# Station to station both ways, the ring head to core 0, core to core, core 7 to the head
SPINE_HOPS = [f"u_station{k} to u_station{k + 1}" for k in range(3)] + \
    [f"u_station{k + 1} to u_station{k}" for k in range(3)]
RING_HOPS = ["u_ring_head to u_core0"] + [f"u_core{k} to u_core{k + 1}" for k in range(7)] + \
    ["u_core7 to u_ring_head"]


class Session:
    def __init__(self, name, script, env, closing, expected):
        self.name = name
        self.script = script
        self.env = env
        self.closing = closing
        self.expected = expected


def run_session(session, out):
    log = out / f"{session.name}.log"
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-threads", "1", "-exit", "-no_splash", str(session.script)],
                                env={**os.environ, **session.env}, stdout=handle, stderr=subprocess.STDOUT,
                                cwd=REPO).returncode
    return status, log.read_text(errors="replace").splitlines()


def judge_session(session, status, lines, print_line):
    """Relays the session's verdicts and figures; returns the number of failures."""
    failures = 0
    seen = set()
    for line in lines:
        found = VERDICT.match(line)
        if found:
            verdict, name, detail = found.groups()
            seen.add(name)
            failures += verdict == "FAIL"
            print_line(verdict, f"{session.name} {name}", detail)
            continue
        found = INSERTION.match(line)
        if found:
            print_line("INFO", f"{session.name} insertion_{found.group(1)}", found.group(2) + ", no bound")
    missing = [name for name in session.expected if name not in seen]
    closed = any(re.match(session.closing, line) for line in lines)
    if missing or not closed or status not in (0, 1) or (status == 1) != (failures > 0):
        print_line("FAIL", f"{session.name} session",
                   f"exit status {status}, closing line {'found' if closed else 'missing'}, "
                   f"missing verdicts: {', '.join(missing) or 'none'} (see {session.name}.log)")
        failures += 1
    return failures


def hop_rows(path):
    """Rows of one flat run's hop table, or a reason why it can't be read."""
    if not path.is_file() or path.stat().st_size == 0:
        return None, f"{path} missing or empty"
    lines = path.read_text().splitlines()
    if lines[0].split() != ["hop", "paths", "min_ps", "max_ps", "mean_ps", "launch_ps", "capture_ps"]:
        return None, f"{path}: no header"
    rows = {}
    for line in lines[1:]:
        found = HOP.match(line)
        if not found:
            return None, f"{path}: no figures in '{line.strip()}'"
        rows[found.group(1)] = (int(found.group(2)), *map(float, found.groups()[2:]))
    return rows, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--core-results", type=Path, required=True)
    parser.add_argument("--top-results", type=Path, required=True)
    parser.add_argument("--core-views", type=Path, required=True)
    parser.add_argument("--core-def", type=Path, help="another DEF of the core for the cell figures")
    parser.add_argument("--top-def", type=Path, help="another DEF of the top for the cell figures")
    parser.add_argument("--flat", type=Path, required=True, help="folder of the flat timing runs")
    parser.add_argument("--flat-runs", required=True, help="the flat runs, as MODE_CORNER")
    parser.add_argument("--slvt-limit", default="0.32")
    parser.add_argument("--skew-bound", default="34", help="port skew bound, ps")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7"
    macro_lefs = " ".join(str(platform / "lef" / f"{macro}.lef") for macro in MACROS)
    core_lef = str(args.core_views / "neuron_core.lef")
    core_def = args.core_def or args.core_results / "6_final.def"
    top_def = args.top_def or args.top_results / "6_final.def"
    figures = REPO / "flow/cell_figures.tcl"
    clocks = REPO / "flow/port_clocks.tcl"
    cells_closing = r"^Cell figures: "
    sessions = [
        Session("cells_core", figures, {
            "LAYOUT_DEF": str(core_def), "NETLIST": str(args.core_results / "1_2_yosys.v"),
            "FLOW_CONFIG": str(REPO / "flow/neuron_core/config.mk"), "BLOCK_LEFS": macro_lefs,
            "SLVT_LIMIT": args.slvt_limit}, cells_closing, ["slvt_share", "floorplan_util"]),
        Session("cells_top", figures, {
            "LAYOUT_DEF": str(top_def), "NETLIST": str(args.top_results / "1_2_yosys.v"),
            "FLOW_CONFIG": str(REPO / "flow/kasai_nc/config.mk"), "BLOCK_LEFS": core_lef,
            "SLVT_LIMIT": args.slvt_limit}, cells_closing, ["slvt_share", "aspect", "channel_width"]),
    ]
    for corner in CORNERS:
        expected = [f"port_skew_clk_{corner}", f"port_skew_ring_clk_{corner}"]
        sessions.append(Session(f"clocks_core_{corner}", clocks, {
            "LEVEL_DEF": str(args.core_results / "6_final.def"), "LEVEL_SPEF": str(args.core_results / "6_final.spef"),
            "LEVEL_SDC": str(REPO / "constraints/neuron_core_func.sdc"), "BLOCK_LEFS": macro_lefs,
            "CLOCK_CORNER": corner, "SKEW_BOUND": args.skew_bound}, rf"^Port clocks {corner}: ", expected))
        sessions.append(Session(f"clocks_top_{corner}", clocks, {
            "LEVEL_DEF": str(args.top_results / "6_final.def"), "LEVEL_SPEF": str(args.top_results / "6_final.spef"),
            "LEVEL_SDC": str(REPO / "constraints/kasai_nc_func.sdc"), "BLOCK_LEFS": core_lef,
            "BLOCK_LIBS": str(args.core_views / f"neuron_core_{corner}.lib"),
            "CLOCK_CORNER": corner, "SKEW_BOUND": args.skew_bound}, rf"^Port clocks {corner}: ", expected))

    output = []

    def print_line(verdict, name, detail):
        line = f"{verdict:4}  {name:34} {detail}"
        output.append(line)
        print(line, flush=True)

    # Sessions
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda session: run_session(session, args.out), sessions))
    failures = 0
    for session, (status, lines) in zip(sessions, results):
        failures += judge_session(session, status, lines, print_line)

    # Hops, from flat timing in the functional mode
    # The requirements bound no hop, so each is shown as information; a hop without a measured
    # register-to-register path fails.
    runs = [run for run in args.flat_runs.split() if run.split("_", 1)[0] == "func"]
    if not runs:
        print_line("FAIL", "hops", f"no functional run among '{args.flat_runs}'")
        failures += 1
    tables = {}
    for run in runs:
        rows, reason = hop_rows(args.flat / run / "hop_clocks.txt")
        if rows is None:
            print_line("FAIL", f"hops {run}", reason)
            failures += 1
            continue
        tables[run] = rows
    for hop in SPINE_HOPS + RING_HOPS:
        parts = []
        for run, rows in tables.items():
            if hop not in rows or rows[hop][0] == 0:
                print_line("FAIL", f"hop {hop}", f"no register-to-register path measured in {run}")
                failures += 1
                continue
            paths, low, high, mean, launch, capture = rows[hop]
            parts.append(f"{run.split('_', 1)[1]} {low:+.1f} to {high:+.1f} ps (mean {mean:+.1f}, {paths} paths)")
        if parts:
            print_line("INFO", f"hop {hop}", "capture less launch clock " + ", ".join(parts) + ", no bound")

    (args.out / "summary.txt").write_text("\n".join(output) + "\n")
    passed = sum(line.startswith("PASS") for line in output)
    shown = sum(line.startswith("INFO") for line in output)
    print(f"Figures: {passed} passed, {failures} failed, {shown} for information")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
