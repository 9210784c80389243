#!/usr/bin/env python3
"""Standard-cell area of two partition DEFs by cell function and drive strength, and the difference."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_floorplan import FILL_MASTERS, is_std_cell, lef_files, read_def, read_lef_cells  # noqa: E402

# Functions are reported in these groups, in this order; a cell takes the first
# group whose pattern matches its function (the name without sg13g2_ and drive).
GROUPS = [("flop", r"s?dfrbpq?"), ("clock gate", r"s?lgcp"), ("full and half adder", r"(fa|ha)"),
          ("xor and xnor", r"x(n)?or\d"), ("mux", r"mux\d"), ("and-or-invert", r"[ao]\d+[a-z0-9]*"),
          ("nand and nor", r"n(and|or)\d+b?"), ("and and or", r"(and|or)\d+"),
          ("buffer and inverter", r"(buf|inv|dlygate\w*)"), ("tie", r"tie(hi|lo)")]


def split_master(master):
    match = re.fullmatch(r"sg13g2_(\w+?)(?:_(\d+))?", master)
    if not match:
        return "other", ""
    function, drive = match.groups()
    drive = drive or ""
    group = next((name for name, pattern in GROUPS if re.fullmatch(pattern, function)), "other")
    return group, drive


def register_stem(name):
    """Register name without bit and generate indices: u_lane.u_core.term_re."""
    name = re.sub(r"\$_\w+$", "", name.replace("\\", ""))
    return re.sub(r"\[\d+\]", "", name)


def endpoint_stems(design, cells):
    """Registers and macro pins that each logic cell feeds, with the logic between them walked through."""
    components = design["components"]
    outputs = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                loads[net].append(("PIN", pin))
            elif pin in cells[components[inst]["master"]]["outputs"]:
                outputs[inst].append(net)
            else:
                loads[net].append((inst, pin))

    def is_end(inst):
        master = components[inst]["master"]
        return (inst == "PIN" or cells[master]["block"] or split_master(master)[0] in ("flop", "clock gate"))

    stems = {}

    def reach(inst):
        stack = [(inst, False)]
        while stack:
            current, expanded = stack.pop()
            if current in stems and not expanded:
                continue
            followers = [load for net in outputs[current] for load, _ in loads[net]
                         if load != "PIN" and not is_end(load)]
            if not expanded:
                stems[current] = None
                stack.append((current, True))
                stack.extend((load, False) for load in followers if load not in stems)
                continue
            found = set()
            for net in outputs[current]:
                for load, _ in loads[net]:
                    if load == "PIN":
                        found.add("output ports")
                    elif is_end(load):
                        found.add(register_stem(load))
                    else:
                        found |= stems.get(load) or frozenset()
            stems[current] = frozenset(found)
        return stems[inst]

    return reach


def tally(path, cells, by_register=None):
    design = read_def(path)
    components = design["components"]
    reach = endpoint_stems(design, cells) if by_register else None
    table = collections.defaultdict(lambda: [0, 0.0])
    for inst, comp in components.items():
        master = comp["master"]
        if not is_std_cell(cells, master) or master.startswith(FILL_MASTERS):
            continue
        width, height = cells[master]["size"]
        group = split_master(master)
        if reach is None:
            shares = [(group, 1.0)]
        elif group[0] in ("flop", "clock gate"):
            shares = [((register_stem(inst), group[0]), 1.0)]
        else:
            ends = sorted(reach(inst)) or ["unloaded"]
            shares = [((end, "logic"), 1.0 / len(ends)) for end in ends]
        for key, share in shares:
            if by_register and not key[0].startswith(by_register):
                continue
            row = table[key]
            row[0] += share
            row[1] += share * width * height
    if not table:
        sys.exit(f"drives: no standard cells in {path}")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--by-register", metavar="PREFIX",
                        help="share the logic among the registers that it feeds, for registers under PREFIX")
    arguments = parser.parse_args()

    cells = read_lef_cells(lef_files("prd_ant"))
    before = tally(arguments.before, cells, arguments.by_register)
    after = tally(arguments.after, cells, arguments.by_register)
    if arguments.by_register:
        print("register\tkind\tcells_before\tcells_after\tarea_before_um2\tarea_after_um2\tdifference_um2")
        for key in sorted(set(before) | set(after), key=lambda key: -after.get(key, (0, 0.0))[1]):
            count_before, area_before = before.get(key, (0, 0.0))
            count_after, area_after = after.get(key, (0, 0.0))
            print(f"{key[0]}\t{key[1]}\t{count_before:.0f}\t{count_after:.0f}\t{area_before:.1f}\t{area_after:.1f}\t"
                  f"{area_after - area_before:.1f}")
        return

    order = [name for name, _ in GROUPS] + ["other"]
    keys = sorted(set(before) | set(after), key=lambda key: (order.index(key[0]) if key[0] in order else len(order),
                                                           key[0], int(key[1] or 0)))
    print("function\tdrive\tcells_before\tcells_after\tarea_before_um2\tarea_after_um2\tdifference_um2")
    for key in keys:
        count_before, area_before = before.get(key, (0, 0.0))
        count_after, area_after = after.get(key, (0, 0.0))
        print(f"{key[0]}\t{key[1]}\t{count_before:.0f}\t{count_after:.0f}\t{area_before:.1f}\t{area_after:.1f}\t"
              f"{area_after - area_before:.1f}")
    for group in order:
        count_before = sum(row[0] for key, row in before.items() if key[0] == group)
        count_after = sum(row[0] for key, row in after.items() if key[0] == group)
        area_before = sum(row[1] for key, row in before.items() if key[0] == group)
        area_after = sum(row[1] for key, row in after.items() if key[0] == group)
        if count_before or count_after:
            print(f"{group}\tall\t{count_before:.0f}\t{count_after:.0f}\t{area_before:.1f}\t{area_after:.1f}\t"
                  f"{area_after - area_before:.1f}")
    total_before = sum(row[1] for row in before.values())
    total_after = sum(row[1] for row in after.values())
    print(f"all\tall\t{sum(row[0] for row in before.values()):.0f}\t{sum(row[0] for row in after.values()):.0f}\t"
          f"{total_before:.1f}\t{total_after:.1f}\t{total_after - total_before:.1f}")


if __name__ == "__main__":
    main()
