#!/usr/bin/env python3
"""Copies a flat gate-level netlist with output ports removed or one cell swapped."""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    for port in ports:
        header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        if not match:
            sys.exit(f"netlist_edit: no module {top}")
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            sys.exit(f"netlist_edit: no port {port} in the module header")
        names.remove(port)
        text = text[:match.start(2)] + ",\n    ".join(names) + text[match.end(2):]

        # The net stays, so the cells that drive it keep their connections.
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"netlist_edit: no output declaration of {port}")
    return text


def swap_cell(text, old_master, new_master, index):
    # Both masters must have the same pin names (sg13g2_nand2_1 and sg13g2_nor2_1, say).
    instances = list(re.finditer(r"^(\s*)" + re.escape(old_master) + r"(\s+)(\S+)(\s*\()", text, re.M))
    if index >= len(instances):
        sys.exit(f"netlist_edit: {len(instances)} instances of {old_master}, none at {index}")
    match = instances[index]
    print(f"netlist_edit: {match.group(3)} changed from {old_master} to {new_master}", file=sys.stderr)
    return text[:match.start()] + match.group(1) + new_master + match.group(2) + match.group(3) \
        + match.group(4) + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--swap", nargs=3, metavar=("OLD", "NEW", "INDEX"))
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text = remove_ports(text, args.top, args.remove_port)
    if args.swap:
        text = swap_cell(text, args.swap[0], args.swap[1], int(args.swap[2]))
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
