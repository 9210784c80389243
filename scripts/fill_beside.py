#!/usr/bin/env python3
"""Metal fill beside the nets of one timing path, by layer.

Reads a path from a timing report, the level's final DEF for the routes of
its nets and the fill list that fill.py writes, and gives for each layer the
length of the path's wires, how much of it runs beside fill on the same layer
within a distance, and how much lies under or over fill on the layers next to
it."""

import argparse
import collections
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
BUCKET = 20000


def path_pins(report, group):
    """Instance pins of the first path of a path group, in order."""
    pins = []
    inside = False
    with open(report) as text:
        for line in text:
            if line.startswith("Path Group:"):
                inside = line.split(":", 1)[1].strip() == group
                continue
            if not inside:
                continue
            match = re.match(r"\s*-?[\d.]+\s+-?[\d.]+ [\^v] (\S+)/(\S+) \(", line)
            if match:
                pins.append((match[1], match[2]))
            if "slack" in line and pins:
                return pins
    return pins


def read_routes(def_file, wanted_pins):
    """Nets on the pins and their route segments as (layer, x1, y1, x2, y2)."""
    nets = {}
    wanted = set(wanted_pins)
    section = None
    statement = []
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                section = "NETS"
                continue
            if section != "NETS":
                continue
            if words[0] == "END" and words[1] == "NETS":
                break
            statement.extend(words)
            if words[-1] != ";":
                continue
            members = set(zip(statement[2::1], statement[3::1]))
            name = statement[1]
            found = []
            for index in range(2, len(statement) - 3):
                if statement[index] == "(" and statement[index + 3] == ")":
                    pin = (statement[index + 1].replace("\\", ""), statement[index + 2])
                    if pin in wanted:
                        found.append(pin)
            if found:
                nets[name] = (found, segments(statement))
            statement = []
            del members
    return nets


def segments(words):
    result = []
    layer = None
    previous = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED"):
            layer = words[index + 1] if index + 1 < len(words) and words[index + 1] in LAYERS else None
            previous = None
            index += 2
            continue
        if word == "(" and layer and index + 3 < len(words) and words[index + 3] == ")":
            x, y = words[index + 1], words[index + 2]
            if previous is None:
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            if previous is not None and point != previous:
                result.append((layer, min(previous[0], point[0]), min(previous[1], point[1]),
                               max(previous[0], point[0]), max(previous[1], point[1])))
            previous = point
            index += 4
            continue
        if word == "RECT":
            previous = None
        index += 1
    return result


def read_fill(path):
    buckets = collections.defaultdict(list)
    count = 0
    with open(path) as text:
        for line in text:
            layer, x1, y1, x2, y2 = line.split()
            box = (int(x1), int(y1), int(x2), int(y2))
            for bx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
                for by in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                    buckets[(layer, bx, by)].append(box)
            count += 1
    if count == 0:
        sys.exit(f"fill_beside: no fill boxes in {path}")
    return buckets


def near(buckets, layer, box, reach):
    found = set()
    x1, y1, x2, y2 = box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach
    for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
        for by in range(y1 // BUCKET, y2 // BUCKET + 1):
            for fill in buckets.get((layer, bx, by), ()):
                if fill[0] < x2 and x1 < fill[2] and fill[1] < y2 and y1 < fill[3]:
                    found.add(fill)
    return found


def covered(segment, fills, along_x):
    """Length of a segment's span that the fills cover along it."""
    low, high = (segment[1], segment[3]) if along_x else (segment[2], segment[4])
    spans = sorted((max(low, fill[0 if along_x else 1]), min(high, fill[2 if along_x else 3])) for fill in fills)
    total = 0
    reach = low
    for start, end in spans:
        start = max(start, reach)
        if end > start:
            total += end - start
            reach = end
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("fill")
    parser.add_argument("--group", default="clk")
    parser.add_argument("--beside", type=float, default=1.0, help="reach beside a wire, um")
    arguments = parser.parse_args()

    pins = path_pins(arguments.report, arguments.group)
    if len(pins) < 2:
        sys.exit(f"fill_beside: no path of group {arguments.group} in {arguments.report}")
    nets = read_routes(arguments.def_file, pins)
    if not nets:
        sys.exit("fill_beside: no net of the path found in the DEF")
    buckets = read_fill(arguments.fill)
    reach = int(arguments.beside * 1000)

    length = collections.Counter()
    beside = collections.Counter()
    stacked = collections.Counter()
    stacked_by = collections.Counter()
    per_net = []
    for name, (found, route) in nets.items():
        net_length = 0
        net_beside = 0
        for segment in route:
            layer = segment[0]
            along_x = segment[3] - segment[1] >= segment[4] - segment[2]
            span = max(segment[3] - segment[1], segment[4] - segment[2])
            box = segment[1:]
            length[layer] += span
            net_length += span
            side = [fill for fill in near(buckets, layer, box, reach)]
            covered_length = covered(segment, side, along_x)
            beside[layer] += covered_length
            net_beside += covered_length
            rank = LAYERS.index(layer)
            for other in LAYERS[max(0, rank - 1):rank] + LAYERS[rank + 1:rank + 2]:
                cover = covered(segment, near(buckets, other, box, 0), along_x)
                stacked[layer] += cover
                stacked_by[(layer, other)] += cover
        per_net.append((net_length, net_beside, name))

    print(f"fill_beside: {len(nets)} nets of the {arguments.group} path in {arguments.report}")
    print(f"fill_beside: {'layer':10} {'wire um':>9} {'beside fill um':>15} {'under or over fill um':>22}")
    for layer in LAYERS:
        if length[layer]:
            print(f"fill_beside: {layer:10} {length[layer] / 1000:9.1f} {beside[layer] / 1000:15.1f} {stacked[layer] / 1000:22.1f}")
    for (layer, other), cover in sorted(stacked_by.items(), key=lambda item: LAYERS.index(item[0][0])):
        if cover:
            print(f"fill_beside: {layer} wires under or over {other} fill: {cover / 1000:.1f} um")
    for net_length, net_beside, name in sorted(per_net, reverse=True)[:8]:
        print(f"fill_beside: net {name} {net_length / 1000:.1f} um, {net_beside / 1000:.1f} um beside fill")


if __name__ == "__main__":
    main()
