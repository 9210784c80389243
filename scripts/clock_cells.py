#!/usr/bin/env python3
"""Counts the cells on each clock's path from its port to the clock pins, in a routed netlist."""

import argparse
import re
import sys
from collections import Counter, defaultdict

# output pins of the cells that pass a clock on
PASS_PINS = {"X", "Y", "GCLK"}
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|slgcp|lgcp|dlygate)\w*|sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv|sdlclkp|dlclkp|dlygate)\w*")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def read_module(path, module):
    text = open(path).read()
    start = re.search(rf"^module {re.escape(module)}\b", text, re.M)
    if not start:
        raise SystemExit(f"module {module} not found in {path}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    body = body[body.index(";") + 1:]
    loads = defaultdict(list)
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net:
                connections[pin] = net.strip()
                loads[net.strip()].append((name, pin))
        instances[name] = (cell, connections)
    if not instances:
        raise SystemExit(f"no instance read in module {module} of {path}")
    return instances, loads


def trace(instances, loads, port):
    passed = Counter()
    ends = Counter()
    seen = set()
    nets = [port]
    if port not in loads:
        raise SystemExit(f"port {port} drives nothing")
    while nets:
        net = nets.pop()
        for name, pin in loads[net]:
            cell, connections = instances[name]
            if PASS_CELLS.fullmatch(cell) and pin in PASS_PINS:
                continue
            if PASS_CELLS.fullmatch(cell):
                if name in seen:
                    continue
                seen.add(name)
                passed[cell] += 1
                outputs = [net for out_pin, net in connections.items() if out_pin in PASS_PINS]
                if not outputs:
                    raise SystemExit(f"{name} ({cell}) has no output pin")
                nets.extend(outputs)
            else:
                ends[cell] += 1
    return passed, ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()
    instances, loads = read_module(args.netlist, args.module)
    for port in args.ports:
        passed, ends = trace(instances, loads, port)
        print(f"{args.module} {port}: cells on the clock path")
        for cell, count in sorted(passed.items()):
            print(f"  {cell} {count}")
        print(f"{args.module} {port}: clock ends by cell")
        for cell, count in sorted(ends.items()):
            print(f"  {cell} {count}")


if __name__ == "__main__":
    sys.exit(main())
