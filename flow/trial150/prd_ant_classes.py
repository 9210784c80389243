#!/usr/bin/env python3
"""Failing setup endpoints of a partition trial stage, by path class."""

import argparse
import collections
import sys

UNITS = [
    ("u_lane", "lane MACs"),
    ("u_flush", "flush"),
    ("u_diff", "differencing"),
    ("u_readout", "readout"),
    ("u_input", "link input"),
    ("u_bank_arb", "bank arbitration"),
]


def unit(name):
    for prefix, label in UNITS:
        if name.startswith(prefix):
            return label
    return None


def path_class(start, end):
    if "/" not in start:
        return "partition inputs"
    if "/" not in end:
        return "partition outputs"
    if "u_macro" in start:
        return "bank reads"
    if "u_macro" in end:
        pin = end.rsplit("/", 1)[1]
        if pin.startswith("A_DIN"):
            return "bank write data"
        return "bank enables and address"
    if end.endswith("/GATE"):
        return "clock gate enables"
    return unit(end) or unit(start) or "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("failing", help="TSV of slack, startpoint and endpoint")
    arguments = parser.parse_args()

    classes = collections.defaultdict(list)
    with open(arguments.failing) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["slack", "startpoint", "endpoint"]:
            sys.exit(f"classes: unexpected header {header}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"classes: line {number} has {len(fields)} fields")
            slack, start, end = float(fields[0]), fields[1], fields[2]
            classes[path_class(start, end)].append((slack, start, end))

    print(f"{'class':28} {'endpoints':>9} {'worst':>8}  worst path")
    total = 0
    for label, paths in sorted(classes.items(), key=lambda item: min(item[1])[0]):
        slack, start, end = min(paths)
        total += len(paths)
        print(f"{label:28} {len(paths):9d} {slack:8.3f}  {start} -> {end}")
    print(f"{'all':28} {total:9d}")


if __name__ == "__main__":
    main()
