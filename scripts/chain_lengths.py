#!/usr/bin/env python3
"""Scan chain lengths of a routed netlist, from scan_in[k] to scan_out[k].

Prints one line a chain, "chain K LENGTH", for the top's stitch to read."""

import argparse
import re
import sys

# Cells that pass the scan bit on, with their input and output pins
PASS_PINS = {"sg13g2_buf_": ("A", "X"), "sg13g2_dlygate": ("A", "X"), "sg13g2_inv_": ("A", "Y")}
SCAN_PREFIX = "sg13g2_sdfrbp"
TOKEN = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(" + TOKEN + r")\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(" + TOKEN + r")\s*\)")


def read_netlist(text):
    """Instances as (master, {pin: net})."""
    instances = []
    for master, _, body in INSTANCE.findall(text):
        instances.append((master, dict(CONNECTION.findall(body))))
    return instances


def chain_lengths(instances, chains):
    loads = {}
    for master, pins in instances:
        for prefix, (source, target) in PASS_PINS.items():
            if master.startswith(prefix) and source in pins and target in pins:
                loads.setdefault(pins[source], []).append(("pass", pins[target]))
        if master.startswith(SCAN_PREFIX) and "SCD" in pins and "Q" in pins:
            loads.setdefault(pins["SCD"], []).append(("flop", pins["Q"]))

    def next_stage(net, end):
        """The one register or end port that a net reaches through buffers."""
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end:
                found.append(("end", current))
            for kind, target in loads.get(current, []):
                if kind == "flop":
                    found.append((kind, target))
                else:
                    frontier.append(target)
        return found

    lengths = []
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        end = f"scan_out[{chain}]"
        count = 0
        for _ in range(len(instances) + 1):
            stages = next_stage(net, end)
            if len(stages) != 1:
                raise ValueError(f"chain {chain}: net {net} reaches {len(stages)} scan stages after {count} registers")
            kind, net = stages[0]
            if kind == "end":
                break
            count += 1
        else:
            raise ValueError(f"chain {chain} does not end on {end}")
        lengths.append(count)
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=4)
    arguments = parser.parse_args()
    with open(arguments.netlist) as source:
        instances = read_netlist(source.read())
    if not instances:
        print(f"chain_lengths: no cells read from {arguments.netlist}", file=sys.stderr)
        return 1
    try:
        lengths = chain_lengths(instances, arguments.chains)
    except ValueError as error:
        print(f"chain_lengths: {error}", file=sys.stderr)
        return 1
    for chain, length in enumerate(lengths):
        print(f"chain {chain} {length}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
