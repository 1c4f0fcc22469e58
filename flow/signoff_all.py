#!/usr/bin/env python3
"""Runs every item of the sign-off of both levels and prints one PASS or FAIL line an item."""

import argparse
import os
import re
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
LOGS = REPO / "build/signoff_all"
HOUR = 3600


class Item:
    def __init__(self, name, targets, timeout, judge, variables=()):
        self.name = name
        self.targets = targets
        self.timeout = timeout
        self.judge = judge
        self.variables = list(variables)
        self.verdict = None
        self.figure = ""
        self.seconds = 0.0


# Judges: each reads the item's log and returns (passed, figure). A line that is missing or
# can't be read fails the item.
def last_match(pattern, text):
    found = re.findall(pattern, text, re.M)
    return found[-1] if found else None


def judge_signoff(level):
    def judge(text):
        found = last_match(rf"^SIGNOFF (\w+) {level}\b[^:]*: (.*)$", text)
        if not found:
            return False, "no SIGNOFF line"
        verdict, rest = found
        parts = [part.strip() for part in rest.split(";")]
        figure = parts[0] if verdict == "PASS" else "; ".join(parts[:2])
        return verdict == "PASS", f"SIGNOFF {verdict}, {figure}"
    return judge


def judge_scan(text):
    chains = re.findall(r"^chain (\d+) .* (PASS|FAIL)$", text, re.M)
    passed = sum(verdict == "PASS" for _, verdict in chains)
    if not chains:
        return False, "no chain result"
    return "SCAN SHIFT PASSED" in text and passed == len(chains), f"{passed} of {len(chains)} chains shift"


def judge_four_state_core(text):
    if re.search(r"^pass  .*four-state reset_min$", text, re.M):
        return True, "reset_min, no control output unknown"
    found = re.search(r"^(MISS .*)$", text, re.M)
    return False, found.group(1) if found else "no pass line"


def judge_four_state_top(text):
    found = last_match(r"^four-state_reset_min\s+(BENCH \w+)\s+([\d.]+) s", text)
    if not found:
        return False, "no result line"
    return found[0] == "BENCH PASS", f"reset_min {found[0]}, {float(found[1]):.0f} s"


def judge_flat_timing(text):
    rows = re.findall(r"^(func|shift)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s", text, re.M)
    if not rows or "flat timing: met, every section read" not in text:
        return False, "not met or incomplete" + (f" ({len(rows)} runs read)" if rows else "")
    setup = min(rows, key=lambda row: float(row[2]))
    hold = min(rows, key=lambda row: float(row[4]))
    return True, (f"{len(rows)} runs, setup {float(setup[2]):+.1f} ps ({setup[0]} {setup[1]}), "
                  f"hold {float(hold[4]):+.1f} ps ({hold[0]} {hold[1]})")


def judge_flat_latency(text):
    counts = {direction: (cycles, bound) for direction, cycles, bound in
              re.findall(r"^(ingress|egress) at the core pins: (\d+) cycles, bound (\d+): met$", text, re.M)}
    if "FLAT LATENCY PASS" not in text or set(counts) != {"ingress", "egress"}:
        return False, last_match(r"^flat latency: (.*)$", text) or "no pass line"
    return True, "ingress {} cycles (bound {}), egress {} (bound {})".format(*counts["ingress"], *counts["egress"])


def judge_figures(text):
    found = last_match(r"^Figures: (\d+) passed, (\d+) failed, (\d+) for information$", text)
    if not found:
        return False, "no closing line"
    slvt = re.findall(r"^PASS  cells_(core|top) slvt_share\s+([\d.]+%)", text, re.M)
    skews = [float(value) for value in re.findall(r"^PASS  clocks_\w+ port_skew_clk_\w+\s+([\d.]+) ps", text, re.M)]
    figure = f"{found[0]} passed, {found[1]} failed"
    if slvt:
        figure += ", SLVT " + " / ".join(share for _, share in slvt)
    if skews:
        figure += f", port skew clk at most {max(skews):.1f} ps"
    return found[1] == "0", figure


def judge_check_core(text):
    misses = re.findall(r"^MISS: (.*)$", text, re.M)
    if "LAYOUT CHECK PASSED" in text and not misses:
        return True, f"{len(re.findall(r'^ok: ', text, re.M))} checks ok"
    return False, misses[0] if misses else "no closing line"


def judge_check_top(text):
    failed = re.findall(r"^FAIL (.*)$", text, re.M)
    if "Layout check: all passed" in text and not failed:
        return True, f"{len(re.findall(r'^PASS ', text, re.M))} checks pass"
    return False, failed[0] if failed else "no closing line"


def judge_flow(text):
    missing = [path for path in ("build/flow/neuron_core/results/asap7/neuron_core/base/6_final.gds",
                                 "build/flow_top/results/asap7/kasai_nc/base/6_final.gds")
               if not (REPO / path).is_file()]
    if missing:
        return False, "no GDS " + ", ".join(missing)
    return True, "both levels to GDS, placed views and routed core views"


def read_or_empty(path):
    return path.read_text(errors="replace") if path.is_file() else ""


def make_environment():
    # Job-server settings of a calling make are not passed on; each item sets its own jobs.
    env = dict(os.environ)
    flags = env.get("MAKEFLAGS", "")
    env["MAKEFLAGS"] = " ".join(word for word in flags.split()
                                if not re.match(r"^-?j\d*$|^--jobserver", word))
    return env


def run(item, env):
    log = LOGS / f"{item.name.replace(' ', '_')}.log"
    command = ["make", "--no-print-directory", *item.targets, *item.variables]
    start = time.monotonic()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        process = subprocess.Popen(command, cwd=REPO, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=item.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=60)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            status = None
    item.seconds = time.monotonic() - start
    text = read_or_empty(log)
    try:
        passed, figure = item.judge(text)
    except Exception as fault:
        passed, figure = False, f"log not read ({fault})"
    if status is None:
        item.verdict, item.figure = "FAIL", f"timed out after {item.timeout // 60} min"
    elif status != 0:
        item.verdict, item.figure = "FAIL", f"exit {status}, {figure}"
    else:
        item.verdict, item.figure = ("PASS" if passed else "FAIL"), figure
    if len(item.figure) > 100:
        item.figure = item.figure[:97] + "..."
    print(f"{item.verdict:4}  {item.name:22} {item.figure}  [{item.seconds / 60:.0f} min]", flush=True)


def run_lane(items, env):
    for item in items:
        run(item, env)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", type=Path, required=True)
    parser.add_argument("--flags", default="", help="flags for both whole runs, e.g. --record")
    parser.add_argument("--core-jobs", type=int, default=4)
    parser.add_argument("--top-jobs", type=int, default=6)
    parser.add_argument("--only", default="", help="items to run, by target, with commas; the run is then no sign-off")
    args = parser.parse_args()
    LOGS.mkdir(parents=True, exist_ok=True)
    env = make_environment()
    signoff_variables = [f"SIGNOFF_FLAGS={args.flags}", f"SIGNOFF_CORE_JOBS={args.core_jobs}",
                         f"SIGNOFF_TOP_JOBS={args.top_jobs}"]

    flow = Item("flow", ["flow", "views-routed-core", "place-core", "place-top"], 8 * HOUR, judge_flow)
    # The command's runs, then what reads them
    command_lane = [
        Item("signoff neuron_core", ["signoff-core"], 2 * HOUR, judge_signoff("neuron_core"), signoff_variables),
        Item("signoff kasai_nc", ["signoff-top"], 3 * HOUR, judge_signoff("kasai_nc"), signoff_variables),
        Item("flat timing", ["flat-timing"], 2 * HOUR, judge_flat_timing),
        Item("figures", ["figures-routed"], HOUR, judge_figures),
    ]
    # The project's own checks on one to four threads beside the command's runs, quick ones first
    own_lane = [
        Item("layout neuron_core", ["check-core"], HOUR // 2, judge_check_core),
        Item("layout kasai_nc", ["check-top"], HOUR // 2, judge_check_top),
        Item("four-state neuron_core", ["four-state-core"], HOUR // 2, judge_four_state_core),
        Item("four-state kasai_nc", ["four-state-top"], HOUR // 2, judge_four_state_top),
        Item("scan shift neuron_core", ["scan-shift-core"], HOUR, judge_scan),
        Item("scan shift kasai_nc", ["scan-shift-top"], 2 * HOUR, judge_scan),
        Item("flat latency", ["flat-latency"], HOUR, judge_flat_latency, ["LATENCY_THREADS=4"]),
    ]

    # A selection of items runs only those, and the run is then no sign-off.
    selected = [name for name in args.only.split(",") if name]
    every = [flow] + command_lane + own_lane
    unknown = [name for name in selected if name not in [item.targets[0] for item in every]]
    if unknown:
        print(f"no item runs target {', '.join(unknown)}")
        return 1
    if selected:
        command_lane = [item for item in command_lane if item.targets[0] in selected]
        own_lane = [item for item in own_lane if item.targets[0] in selected]

    start = time.monotonic()
    if not selected or "flow" in selected:
        run(flow, env)
    if flow.verdict in ("PASS", None):
        lanes = [threading.Thread(target=run_lane, args=(lane, env)) for lane in (command_lane, own_lane)]
        for lane in lanes:
            lane.start()
        for lane in lanes:
            lane.join()
    else:
        for item in command_lane + own_lane:
            item.verdict, item.figure = "FAIL", "not run, the flow failed"

    items = [item for item in every if item.verdict is not None or item in command_lane + own_lane]
    failed = [item for item in items if item.verdict != "PASS"]
    lines = [f"{item.verdict:4}  {item.name:22} {item.figure}" for item in items]
    outcome = "PARTIAL (no sign-off)" if selected else ("FAIL" if failed else "PASS")
    lines.append(f"SIGN-OFF {outcome}: {len(items) - len(failed)} of {len(items)} items pass, "
                 f"{(time.monotonic() - start) / 60:.0f} min (logs in {LOGS.relative_to(REPO)})")
    args.summary.parent.mkdir(parents=True, exist_ok=True)
    args.summary.write_text("\n".join(lines) + "\n")
    print()
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
