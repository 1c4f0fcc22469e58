#!/usr/bin/env python3
"""Judges one level's hand-off views as read back, and the top's port timing against flat timing."""

import argparse
import bisect
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CLOCKS = {"clk", "ring_clk"}
# Both levels' views are written with test_mode held low, so it has no arc.
HELD = {"test_mode"}
NUMBER = r"-?\d+(?:\.\d+)?"


class Fault(Exception):
    pass


# Liberty reading
def liberty_statements(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\})|([\w.]+)\s*\(([^)]*)\)\s*(\{|;)?|([\w.]+)\s*:\s*("[^"]*"|[^;]*?)\s*;)')
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            return
        found = token.match(text, position)
        if not found:
            raise Fault(f"unreadable Liberty near '{text[position:position + 60].strip()}'")
        position = found.end()
        if found.group(1):
            yield ("end",)
        elif found.group(2):
            kind = "group" if found.group(4) == "{" else "complex"
            yield (kind, found.group(2), found.group(3).strip())
        else:
            yield ("simple", found.group(5), found.group(6).strip().strip('"'))


def read_liberty(path):
    """Returns the cell's name, its pins with their timing groups, and the table templates."""
    stack = []
    templates = {}
    pins = {}
    cell = None
    for statement in liberty_statements(path.read_text()):
        if statement[0] == "end":
            if not stack:
                raise Fault(f"{path.name}: unbalanced braces")
            stack.pop()
            continue
        if statement[0] == "group":
            _, name, argument = statement
            group = {"kind": name, "name": argument.strip('"'), "attributes": {}, "tables": {}}
            if name == "cell":
                if cell is not None:
                    raise Fault(f"{path.name}: more than one cell")
                cell = group["name"]
            elif name == "pin" and cell is not None:
                group["timing"] = []
                pins[group["name"]] = group
            elif name == "timing":
                owner = next((item for item in reversed(stack) if item["kind"] == "pin"), None)
                if owner is None:
                    raise Fault(f"{path.name}: a timing group outside a pin")
                owner["timing"].append(group)
            elif name == "lu_table_template":
                templates[group["name"]] = group
            elif stack and stack[-1]["kind"] == "timing":
                group["template"] = argument
                stack[-1]["tables"][name] = group
            stack.append(group)
            continue
        if not stack:
            continue
        if statement[0] == "simple":
            stack[-1]["attributes"][statement[1]] = statement[2]
        else:
            _, name, argument = statement
            stack[-1]["attributes"][name] = argument
    if stack:
        raise Fault(f"{path.name}: {len(stack)} groups left open")
    if cell is None:
        raise Fault(f"{path.name}: no cell")
    return cell, pins, templates


def numbers(argument):
    return [float(value) for value in re.findall(NUMBER, argument.replace('"', " ").replace(",", " "))]


def lookup(table, templates, values):
    """Interpolates a table at the given value of each of its variables, by name."""
    if table["template"] == "scalar":
        return numbers(table["attributes"]["values"])[0]
    template = templates[table["template"]]["attributes"]
    axes = []
    for index in (1, 2):
        variable = template.get(f"variable_{index}")
        if variable is None:
            break
        axis = numbers(table["attributes"].get(f"index_{index}", template[f"index_{index}"]))
        axes.append((axis, values[variable]))
    grid = numbers(table["attributes"]["values"])
    columns = len(axes[1][0]) if len(axes) == 2 else 1

    def weights(axis, value):
        if len(axis) == 1:
            return [(0, 1.0)]
        right = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        share = (value - axis[right - 1]) / (axis[right] - axis[right - 1])
        return [(right - 1, 1.0 - share), (right, share)]

    rows = weights(*axes[0])
    cells = weights(*axes[1]) if len(axes) == 2 else [(0, 1.0)]
    return sum(row_weight * cell_weight * grid[row * columns + column]
               for row, row_weight in rows for column, cell_weight in cells)


def arcs_of(pins):
    return {(name, timing["attributes"].get("related_pin", ""), timing["attributes"].get("timing_type", "combinational"),
             "early" if "sdf_cond" in timing["attributes"] else "late")
            for name, pin in pins.items() for timing in pin["timing"]}


# Lists written by the session
def read_list(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Fault(f"the session wrote no {path.name}")
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


def check_level(level, views, out):
    faults = []
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"] + [f"{level}_{corner}.lib" for corner in CORNERS] \
        + [f"{level}_{corner}.spef" for corner in CORNERS] + [f"{level}_{mode}.sdc" for mode in MODES]
    for name in names:
        path = views / name
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"missing view {path}")
    if faults:
        return faults, None

    for mode in MODES:
        status = out / mode / "session.status"
        if not status.is_file() or status.read_text().strip() != "0":
            log_path = out / mode / "session.log"
            log = log_path.read_text().splitlines() if log_path.is_file() else []
            errors = [line for line in log if re.match(r"(\[ERROR|Error)", line)] or log[-3:]
            faults += [f"the views do not read back in {mode}: {line}" for line in errors] or [f"the views do not read back in {mode}"]
    if faults:
        return faults, None

    out = out / "func"
    netlist_rows = read_list(out / "ports_netlist.txt")
    netlist = {fields[0]: fields[1] for fields in netlist_rows}
    idle = {fields[0] for fields in netlist_rows if fields[2] != "signal"} | HELD
    lef = {fields[0]: fields[1] for fields in read_list(out / "ports_lef.txt") if fields[2] not in ("power", "ground")}
    port_sets = {"LEF": lef}
    libraries = {}
    for corner in CORNERS:
        cell, pins, templates = read_liberty(views / f"{level}_{corner}.lib")
        if cell != level:
            faults.append(f"{level}_{corner}.lib: cell {cell}, not {level}")
        libraries[corner] = (pins, templates)
        port_sets[f"Liberty {corner}"] = {name: pin["attributes"].get("direction", "") for name, pin in pins.items()}
        # The session lists each bus as well as its bits.
        session = {fields[0]: fields[1] for fields in read_list(out / f"ports_liberty_{corner}.txt")}
        session = {name: direction for name, direction in session.items()
                   if not any(other.startswith(name + "[") for other in session)}
        if set(session) != set(port_sets[f"Liberty {corner}"]):
            faults.append(f"{level}_{corner}.lib: the session and the file disagree on the ports")
    for view, ports in port_sets.items():
        for port in sorted(set(netlist) - set(ports)):
            faults.append(f"{view}: port {port} of the netlist is missing")
        for port in sorted(set(ports) - set(netlist)):
            faults.append(f"{view}: port {port} is not in the netlist")
        for port in sorted(set(ports) & set(netlist)):
            if ports[port] != netlist[port]:
                faults.append(f"{view}: port {port} is {ports[port]}, the netlist's is {netlist[port]}")

    # Layout: the level's cell alone on top, of the abstract's size, and for the top the cores' layout
    cells = read_list(out.parent / "gds.txt")
    tops = [fields for fields in cells if fields[0] == "top"]
    width, height = (float(value) for value in read_list(out / "outline_lef.txt")[0])
    if len(tops) != 1 or tops[0][1] != level:
        faults.append(f"{level}.gds: top cells {' '.join(fields[1] for fields in tops) or 'none'}, not {level} alone")
    else:
        left, bottom, right, top = (float(value) for value in tops[0][2:6])
        if abs(right - left - width) > 0.001 or abs(top - bottom - height) > 0.001:
            faults.append(f"{level}.gds: {right - left:.3f} x {top - bottom:.3f} um, the abstract {width:.3f} x {height:.3f} um")
    if level == "kasai_nc" and not any(fields[:2] == ["cell", "neuron_core"] and float(fields[2]) > 0 for fields in cells):
        faults.append(f"{level}.gds: no layout of neuron_core in it")

    # Arcs: every corner has the same, and every signal port has some
    arcs = {corner: arcs_of(libraries[corner][0]) for corner in CORNERS}
    every = set().union(*arcs.values())
    for corner in CORNERS:
        for pin, related, kind, group in sorted(every - arcs[corner]):
            faults.append(f"{level}_{corner}.lib: no {group} {kind} arc of {pin} from {related or 'its inputs'}")
    for port in sorted(netlist):
        if port in CLOCKS or port in idle:
            continue
        for corner in CORNERS:
            pins = libraries[corner][0]
            if port in pins and not pins[port]["timing"]:
                faults.append(f"{level}_{corner}.lib: port {port} has no arc")

    # Corners in order
    # A view written with more than one corner loaded took the slow clock-to-output at the fast
    # corner, which hides hold misses at the level above. Each clock-to-output table must
    # therefore fall from SS to TT to FF, read at its smallest slew and load.
    def output_tables(pins):
        tables = {}
        for name, pin in pins.items():
            for timing in pin["timing"]:
                attributes = timing["attributes"]
                if attributes.get("timing_type") not in ("rising_edge", "falling_edge") \
                        or attributes.get("related_pin") not in CLOCKS:
                    continue
                for kind in ("cell_rise", "cell_fall"):
                    if kind in timing["tables"]:
                        group = "early" if "sdf_cond" in attributes else "late"
                        tables[(name, attributes["related_pin"], group, kind)] = numbers(timing["tables"][kind]["attributes"]["values"])[0]
        return tables

    delays = {corner: output_tables(libraries[corner][0]) for corner in CORNERS}
    if not delays["SS"]:
        faults.append(f"{level}_SS.lib: no clock-to-output table to compare across corners")
    for key in sorted(delays["SS"]):
        if not all(key in delays[corner] for corner in CORNERS):
            continue
        slow, typical, fast = (delays[corner][key] for corner in CORNERS)
        if not fast < typical < slow:
            name, clock, group, kind = key
            faults.append(f"{level}_FF.lib: {group} {kind} of {name} from {clock} not below TT and SS "
                          f"({fast:.1f}, {typical:.1f}, {slow:.1f})")

    # Parasitics and timing
    for mode in MODES:
        fields = read_list(out.parent / mode / "annotation.txt")[0]
        if len(fields) < 4 or fields[0:3:2] != ["drivers_without_parasitics", "with_loads"] \
                or not fields[3].isdigit() or int(fields[3]) != len(fields) - 4:
            faults.append(f"{mode}/annotation.txt: unread line '{' '.join(fields)}'")
        elif int(fields[3]):
            faults.append(f"drivers of loaded nets without parasitics: {' '.join(fields[4:])}")
        timed = {fields[1] for fields in read_list(out.parent / mode / "timing.txt")
                 if len(fields) == 6 and fields[0] == mode and all(re.fullmatch(NUMBER, fields[index]) for index in (3, 5))
                 and max(abs(float(fields[3])), abs(float(fields[5]))) < 1e6}
        for corner in CORNERS:
            if corner not in timed:
                faults.append(f"{mode}/timing.txt: no finite slack at {corner}")
    return faults, libraries


# Port timing at the south edge
def read_flat_ports(flat):
    path = flat / "func_SS" / "port_paths.txt"
    rows = read_list(path)
    header = rows[0]
    table = {}
    for fields in rows[1:]:
        if len(fields) != len(header):
            raise Fault(f"{path}: unread line '{' '.join(fields)}'")
        table[fields[0]] = dict(zip(header, fields))
    return table


def late_cell_derate(sdc):
    found = re.findall(r"^set_timing_derate -late (\S+) -cell_delay\s*$", sdc.read_text(), re.M)
    if len(found) != 1:
        raise Fault(f"{sdc.name}: no single late derate of every cell")
    return float(found[0])


def compare_ports(libraries, flat, tolerance, report, derate):
    faults = []
    pins, templates = libraries["SS"]
    ports = read_flat_ports(flat)
    lines = [f"{'port':18} {'kind':7} {'view ps':>8} {'flat ps':>8} {'wire ps':>8} {'diff ps':>8}  flat endpoint"]
    for port, row in sorted(ports.items(), key=lambda item: (item[1]["kind"], item[0])):
        kind = row["kind"]
        pin = pins.get(port)
        wanted = "setup_rising" if kind == "setup" else "rising_edge"
        groups = [timing for timing in (pin["timing"] if pin else [])
                  if timing["attributes"].get("related_pin") == "clk" and timing["attributes"].get("timing_type") == wanted
                  and "sdf_cond" not in timing["attributes"]]
        if not groups:
            faults.append(f"kasai_nc_SS.lib: no {wanted} arc of {port} from clk")
            continue
        slews = {"related_pin_transition": float(row["clock_slew"]), "input_net_transition": float(row["clock_slew"]),
                 "constrained_pin_transition": float(row["port_slew"])}
        if kind == "output":
            slews["total_output_net_capacitance"] = float(row["load"]) + float(pin["attributes"]["capacitance"])
        names = ("rise_constraint", "fall_constraint") if kind == "setup" else ("cell_rise", "cell_fall")
        view = max(lookup(table, templates, slews) for timing in groups
                   for name, table in timing["tables"].items() if name in names)
        if kind == "output":
            view *= derate
        measured = float(row["flat_ps"])
        # The view takes an output's own net as a lumped load, so the resistive delay of that net
        # to the pin is not in its tables. It is taken off the flat figure before comparing.
        wire = float(row["wire_ps"]) if kind == "output" else 0.0
        difference = view - (measured - wire)
        mark = "" if abs(difference) <= tolerance else "  beyond tolerance"
        lines.append(f"{port:18} {kind:7} {view:8.1f} {measured:8.1f} {wire:8.1f} {difference:8.1f}  {row['other_end']}{mark}")
        if mark:
            faults.append(f"{port}: the view's {kind} is {view:.1f} ps, flat timing's {measured:.1f} ps")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("views", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--flat", type=Path)
    parser.add_argument("--tolerance", type=float)
    parser.add_argument("--table", type=Path)
    arguments = parser.parse_args()
    if arguments.flat and (arguments.tolerance is None or arguments.table is None):
        parser.error("--flat needs --tolerance and --table")

    try:
        faults, libraries = check_level(arguments.level, arguments.views, arguments.out)
        if arguments.flat and libraries:
            derate = late_cell_derate(arguments.views / "kasai_nc_func.sdc")
            port_faults = compare_ports(libraries, arguments.flat, arguments.tolerance, arguments.table, derate)
            faults += port_faults
    except Fault as fault:
        faults = [str(fault)]
    for fault in faults:
        print(f"hand-off {arguments.level}: {fault}")
    print(f"hand-off {arguments.level}: " + ("failed" if faults else "every view read back, ports and arcs complete"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
