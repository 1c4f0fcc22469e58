#!/usr/bin/env python3
"""Shift test of the scan chains on a placed netlist, in Icarus with the kit's cell models."""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

PATTERN = 512
WALK = 64
PERIOD_NS = 10
VT_TAGS = ("R", "L", "SL")
CELL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
HELD_HIGH = ("rst_n", "ring_rst_n", "scan_en", "test_mode")
CLOCKS = ("clk", "ring_clk")


def fail(text):
    print(f"scan shift: {text}")
    print("SCAN SHIFT FAILED")
    sys.exit(1)


def chain_members(report):
    """Chain number to ordered flop names, from the stitcher's report."""
    chains = {}
    if not report.is_file():
        fail(f"no chain report {report}")
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            fail(f"unreadable line in {report}: {line!r}")
        chains.setdefault(int(fields[0]), []).append(fields[2].replace("\\", ""))
    return chains


# Cell models
# The kit gives RVT models only; the LVT and SLVT copies differ in the name alone. Flop and
# latch outputs get 10 ps in the copy, because with zero delay a flop behind a clock gate
# takes its neighbour's new value in the same time step.
def write_cell_models(stdcell, folder):
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for name in CELL_FILES:
        source = stdcell / name
        if not source.is_file():
            fail(f"no cell model file {source}")
        text = source.read_text()
        if "_SEQ_" in name:
            text = re.sub(r"\bbuf \((QN?), ", r"buf #0.01 (\1, ", text)
        for tag in VT_TAGS:
            path = folder / f"{tag}_{name}"
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", text)
            if not path.is_file() or path.read_text() != copy:
                path.write_text(copy)
            paths.append(path)
    return paths


# Netlist
def module_ports(netlist, module):
    text = netlist.read_text()
    match = re.search(rf"^module {module}\b.*?;(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"module {module} not found in {netlist}")
    ports = {}
    for direction, high, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);", match.group(1), re.M):
        ports[name] = (direction, int(high) + 1 if high else 1)
    return ports, match.group(1)


def count_cells(body):
    masters = Counter(re.findall(r"^ (\w+) ", body, re.M))
    return sum(count for master, count in masters.items() if re.match(r"SDF[HL]x\d_ASAP7_75t_", master))


def swap_scan_inputs(netlist, first, second, output):
    """Copy of the netlist with the SI nets of two flops exchanged."""
    text = netlist.read_text()
    nets = {}
    for name in (first, second):
        pattern = re.compile(rf"(^ SDF\w+ \\?{re.escape(name)} \s*\(.*?\.SI\()([^)]*)(\))", re.S | re.M)
        match = pattern.search(text)
        if not match:
            fail(f"flop {name} not found in {netlist}")
        nets[name] = (pattern, match.group(2))
    for name, other in ((first, second), (second, first)):
        pattern = nets[name][0]
        text = pattern.sub(lambda m: m.group(1) + nets[other][1] + m.group(3), text, count=1)
    output.write_text(text)
    print(f"swapped: SI of {first} ({nets[first][1]}) and {second} ({nets[second][1]})")


# Testbench
def write_bench(folder, module, ports, lengths):
    width = ports["scan_in"][1]
    cycles = max(lengths.values()) + PATTERN + 2
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", ""]
    connections = []
    for name, (direction, bits) in ports.items():
        vector = f"[{bits - 1}:0] " if bits > 1 else ""
        if direction == "input":
            value = "1'b1" if name in HELD_HIGH else "0"
            lines.append(f"    reg {vector}{name} = {value};")
        else:
            lines.append(f"    wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines += [
        "",
        f"    reg [{width - 1}:0] stream [0:{PATTERN - 1}];",
        f"    integer length [0:{width - 1}];",
        f"    integer arrival [0:{width - 1}];",
        f"    integer compared [0:{width - 1}];",
        f"    integer mismatches [0:{width - 1}];",
        "    integer cycle, chain;",
        "    reg expected;",
        "",
        f"    {module} dut ({', '.join(connections)});",
        "",
    ]
    for clock in CLOCKS:
        lines.append(f"    always #{PERIOD_NS / 2} {clock} = ~{clock};")
    lines += ["", "    initial begin", '        $readmemb("stream.mem", stream);']
    for chain in range(width):
        length = lengths.get(chain, -1)
        lines.append(f"        length[{chain}] = {length}; arrival[{chain}] = -1; compared[{chain}] = 0; mismatches[{chain}] = 0;")
    lines += [
        "        scan_in = stream[0];",
        f"        for (cycle = 1; cycle < {cycles}; cycle = cycle + 1) begin",
        "            @(negedge clk);",
        f"            for (chain = 0; chain < {width}; chain = chain + 1) begin",
        "                if (arrival[chain] < 0 && (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1))",
        "                    arrival[chain] = cycle;",
        f"                if (length[chain] > 0 && cycle >= length[chain] && cycle < length[chain] + {PATTERN}) begin",
        "                    expected = stream[cycle - length[chain]][chain] ^ length[chain][0];",
        "                    compared[chain] = compared[chain] + 1;",
        "                    if (scan_out[chain] !== expected)",
        "                        mismatches[chain] = mismatches[chain] + 1;",
        "                end",
        "            end",
        f"            scan_in = cycle < {PATTERN} ? stream[cycle] : 0;",
        "        end",
        f"        for (chain = 0; chain < {width}; chain = chain + 1)",
        '            $display("chain %0d arrival %0d compared %0d mismatches %0d", chain, arrival[chain], compared[chain], mismatches[chain]);',
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    (folder / "scan_shift_tb.v").write_text("\n".join(lines) + "\n")

    # Walking one, then random bits
    generator = random.Random(7)
    rows = []
    for cycle in range(PATTERN):
        bits = 0
        for chain in range(width):
            if cycle == 0:
                bit = 1
            elif cycle < WALK:
                bit = 0
            else:
                bit = generator.getrandbits(1)
            bits |= bit << chain
        rows.append(format(bits, f"0{width}b"))
    (folder / "stream.mem").write_text("\n".join(rows) + "\n")
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True, help="placed netlist of the level")
    parser.add_argument("--module", required=True)
    parser.add_argument("--chains", type=Path, required=True, help="stitcher's chain report of the level")
    parser.add_argument("--core-netlist", type=Path, help="placed core netlist, for the top")
    parser.add_argument("--core-chains", type=Path, help="core's chain report, for the top")
    parser.add_argument("--cores", type=int, default=0)
    parser.add_argument("--models", type=Path, required=True, help="folder of the macro models")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--swap", type=int, metavar="CHAIN", help="exchange the scan inputs of two flops of CHAIN first")
    args = parser.parse_args()
    args.work = args.work.resolve()

    args.work.mkdir(parents=True, exist_ok=True)
    netlist = args.netlist
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    own = chain_members(args.chains)

    if args.swap is not None:
        members = own.get(args.swap)
        if not members or len(members) < 3:
            fail(f"chain {args.swap} is too short to swap two flops")
        first, second = members[len(members) // 3], members[2 * len(members) // 3]
        netlist = args.work / f"swapped_{netlist.name}"
        swap_scan_inputs(args.netlist, first, second, netlist)

    # Expected lengths
    lengths = {chain: len(members) for chain, members in own.items()}
    sources = [netlist]
    if args.cores:
        if not (args.core_netlist and args.core_netlist.is_file() and args.core_chains):
            fail("the top needs the core's placed netlist and chain report")
        core = chain_members(args.core_chains)
        for index in range(args.cores):
            for pin, members in core.items():
                lengths[2 * index + pin] = len(members)
        sources.append(args.core_netlist)

    # Scan flops on the chains
    ports, body = module_ports(netlist, args.module)
    if "scan_in" not in ports or "scan_out" not in ports:
        fail(f"{args.module} has no scan ports")
    scan_flops = count_cells(body)
    on_chains = sum(len(members) for members in own.values())
    print(f"scan_flops {scan_flops}")
    print(f"scan_flops_on_chains {on_chains}")
    misses = 0
    if scan_flops != on_chains:
        print(f"MISS: {scan_flops} scan flops in the netlist, {on_chains} in the chain report")
        misses += 1
    chains = sorted(lengths)
    missing = [chain for chain in range(ports["scan_in"][1]) if chain not in lengths]
    if missing:
        print(f"MISS: no expected length for chains {missing}")
        misses += 1

    # Build and run
    stdcell = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    cells = write_cell_models(stdcell, args.work.parent / "cell_models")
    macros = sorted(args.models.glob("fake*.v"))
    cycles = write_bench(args.work, args.module, ports, lengths)
    image = args.work / "scan_shift.vvp"
    start = time.monotonic()
    compile_run = subprocess.run(
        ["iverilog", "-g2012", "-o", str(image), str(args.work / "scan_shift_tb.v"),
         *map(str, sources), *map(str, macros), *map(str, cells)],
        capture_output=True, text=True)
    (args.work / "compile.log").write_text(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode != 0:
        print(compile_run.stderr[-3000:])
        fail("the netlist did not compile")
    compiled = time.monotonic()
    sim_run = subprocess.run(["vvp", "-n", str(image)], cwd=args.work, capture_output=True, text=True)
    (args.work / "sim.log").write_text(sim_run.stdout + sim_run.stderr)
    finished = time.monotonic()
    if sim_run.returncode != 0:
        fail(f"the simulator stopped with status {sim_run.returncode}")

    # Verdicts
    results = {}
    for chain, arrival, compared, mismatched in re.findall(
            r"^chain (\d+) arrival (-?\d+) compared (\d+) mismatches (\d+)$", sim_run.stdout, re.M):
        results[int(chain)] = (int(arrival), int(compared), int(mismatched))
    print(f"shift_cycles {cycles}")
    print(f"compile_seconds {compiled - start:.1f}")
    print(f"simulation_seconds {finished - compiled:.1f}")
    for chain in chains:
        if chain not in results:
            print(f"chain {chain} no result FAIL")
            misses += 1
            continue
        arrival, compared, mismatched = results[chain]
        length = lengths[chain]
        ok = arrival == length and compared == PATTERN and mismatched == 0
        misses += not ok
        print(f"chain {chain} length {length} first_out {arrival} inverted {length % 2} "
              f"bits {compared} mismatches {mismatched} {'PASS' if ok else 'FAIL'}")
    if misses:
        print(f"SCAN SHIFT FAILED: {misses} misses")
        sys.exit(1)
    print("SCAN SHIFT PASSED")


if __name__ == "__main__":
    main()
