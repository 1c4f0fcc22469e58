#!/usr/bin/env python3
"""Routed length of each spine and ring segment by layer and by region of the top's DEF.

Only nets of at least the given span count, so that the logic inside a station stays out."""

import re
import sys


def unescape(name):
    return name.replace("\\", "")


def read_segments(path):
    segments = []
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            segments.append((fields[0], [unescape(net) for net in fields[1:] if net]))
    return segments


def read_def(path, wanted):
    scale = 1000.0
    cores = []
    wires = {}
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    section = None
    net = None
    with open(path) as lines:
        for line in lines:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                scale = float(text.split()[3])
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("NETS"):
                section = "nets"
            elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
            elif section == "components" and " neuron_core " in text:
                found = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                cores.append((int(found.group(1)) / scale, int(found.group(2)) / scale))
            elif section == "nets":
                if text.startswith("- "):
                    name = unescape(text.split()[1])
                    net = name if name in wanted else None
                    if net:
                        wires[net] = []
                elif net:
                    found = re.match(r"(?:\+ ROUTED|NEW)\s+(M\d+)\s+(.*)", text)
                    if not found or "RECT" in found.group(2):
                        continue
                    points = point.findall(found.group(2))
                    if len(points) != 2:
                        continue
                    (x1, y1), (x2, y2) = points
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    wires[net].append((found.group(1), int(x1) / scale, int(y1) / scale,
                                       int(x2) / scale, int(y2) / scale))
                if text.endswith(";"):
                    net = None
    return cores, wires


def region(x, y, cores, width, height):
    for left, bottom in cores:
        if left <= x <= left + width and bottom <= y <= bottom + height:
            return "over cores"
    lefts = sorted({left for left, _ in cores})
    if len(lefts) == 2 and lefts[0] + width < x < lefts[1] and y >= min(b for _, b in cores):
        return "spine"
    return "south band and channels"


def main():
    def_path, segment_path, core_width, core_height, span = sys.argv[1:6]
    width, height, min_span = float(core_width), float(core_height), float(span)
    segments = read_segments(segment_path)
    wanted = {net for _, nets in segments for net in nets}
    cores, wires = read_def(def_path, wanted)
    print("segment\tnets\tlong_nets\tlayers_um\tregions_um")
    for name, nets in segments:
        layers = {}
        regions = {}
        long_nets = 0
        for net in nets:
            pieces = wires.get(net, [])
            if sum(abs(x2 - x1) + abs(y2 - y1) for _, x1, y1, x2, y2 in pieces) < min_span:
                continue
            long_nets += 1
            for layer, x1, y1, x2, y2 in pieces:
                length = abs(x2 - x1) + abs(y2 - y1)
                layers[layer] = layers.get(layer, 0.0) + length
                place = region((x1 + x2) / 2, (y1 + y2) / 2, cores, width, height)
                regions[place] = regions.get(place, 0.0) + length
        layer_text = " ".join(f"{layer}:{length:.0f}" for layer, length in sorted(layers.items()))
        region_text = ", ".join(f"{place}:{length:.0f}" for place, length in sorted(regions.items()))
        print(f"{name}\t{len(nets)}\t{long_nets}\t{layer_text}\t{region_text}")


if __name__ == "__main__":
    main()
