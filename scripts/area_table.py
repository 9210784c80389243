#!/usr/bin/env python3
"""Standard-cell area of a level by unit and by cell class, from a placed or floorplan DEF."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import FILL_MASTERS, is_std_cell, lef_files, read_def, read_lef_cells  # noqa: E402

FLOP_PREFIX = ("sg13g2_sdfrbpq", "sg13g2_dfrbpq", "sg13g2_sdfrbp", "sg13g2_dfrbp")
CLASS_ORDER = ["flop, reset, enable", "flop, reset, free", "flop, reset, gated clock",
               "flop, no reset, enable", "flop, no reset, free", "flop, no reset, gated clock",
               "clock gate", "combinational", "buffer and inverter", "tie", "lockup latch"]

# Combinational cells carry no module name in a flat netlist, so each one is
# shared equally among the units of the registers, gates and ports that it
# feeds. Logic into an SRAM counts to the unit that holds the macro (the
# report queue in the top, each bank's wrapper in the partition).
FEEDBACK_DEPTH = 4


def unit_of(name, detail=()):
    """First level of the instance path, with generate indices dropped.

    A unit named in detail is split by its own submodules."""
    if "." not in name:
        return None
    parts = [re.sub(r"\\\[\d+\\\]$", "", part) for part in name.split(".")]
    if parts[0] in detail:
        return f"{parts[0]}.{parts[1]}" if parts[1].startswith("u_") else f"{parts[0]}, other"
    return parts[0]


def cell_class(master):
    if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
        return "clock gate"
    if master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
        return "buffer and inverter"
    if master.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return "tie"
    if master.startswith("sg13g2_dllrq"):
        return "lockup latch"
    return "combinational"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("--recover", type=float, default=0.0, help="area to recover, shared by unit")
    parser.add_argument("--title", default="")
    parser.add_argument("--detail", action="append", default=[], help="unit to split by its submodules")
    arguments = parser.parse_args()

    cells = read_lef_cells(lef_files(arguments.level))
    design = read_def(arguments.def_file)
    components = design["components"]

    def area(inst):
        width, height = cells[components[inst]["master"]]["size"]
        return width * height

    def is_output(inst, pin):
        return pin in cells[components[inst]["master"]]["outputs"]

    # connectivity
    driver = {}
    loads = collections.defaultdict(list)
    tied_high = set()
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst == "PIN":
                continue
            if is_output(inst, pin):
                driver[net] = (inst, pin)
                if components[inst]["master"].startswith("sg13g2_tiehi"):
                    tied_high.add(net)
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
    ports_on = {net for net, members in design["nets"].items() if any(inst == "PIN" for inst, _ in members)}

    std = [inst for inst, comp in components.items()
           if is_std_cell(cells, comp["master"]) and not comp["master"].startswith(FILL_MASTERS)]
    flops = {inst for inst in std if components[inst]["master"].startswith(FLOP_PREFIX)}
    gates = {inst for inst in std if cell_class(components[inst]["master"]) == "clock gate"}
    logic = [inst for inst in std if inst not in flops and inst not in gates]
    logic_set = set(logic)

    # unit of each sink
    names = []
    index = {}

    def unit_bit(name):
        if name not in index:
            index[name] = len(names)
            names.append(name)
        return 1 << index[name]

    def sink_units(inst):
        if inst in flops or inst in gates:
            return unit_bit(unit_of(inst, arguments.detail) or "top level")
        master = components[inst]["master"]
        if cells[master]["block"]:
            if master.startswith("RM_IHPSG13"):
                return unit_bit(unit_of(inst, arguments.detail) or "top level")
            return unit_bit("partition inputs")
        return 0

    # reach of each logic cell, outputs first
    reach = {}

    def reach_of(inst):
        stack = [(inst, False)]
        while stack:
            current, expanded = stack.pop()
            if current in reach:
                continue
            outputs = [net_of[(current, pin)] for pin in cells[components[current]["master"]]["outputs"]
                       if (current, pin) in net_of]
            followers = [load for net in outputs for load, _ in loads[net] if load in logic_set]
            if not expanded:
                stack.append((current, True))
                stack.extend((load, False) for load in followers if load not in reach)
                continue
            mask = 0
            for net in outputs:
                if net in ports_on:
                    mask |= unit_bit("output ports")
                for load, _ in loads[net]:
                    mask |= reach[load] if load in logic_set else sink_units(load)
            reach[current] = mask
        return reach[inst]

    for inst in logic:
        reach_of(inst)

    # flop kinds
    def feeds_back(flop):
        target = net_of.get((flop, "Q"))
        frontier = [net_of.get((flop, "D"))]
        seen = set()
        for _ in range(FEEDBACK_DEPTH):
            following = []
            for net in frontier:
                if net is None or net in seen:
                    continue
                seen.add(net)
                if net == target:
                    return True
                source = driver.get(net)
                if source and source[0] in logic_set:
                    master = components[source[0]]["master"]
                    for pin in cells_inputs(master):
                        following.append(net_of.get((source[0], pin)))
            frontier = following
        return any(net == target for net in frontier)

    input_pins = {}

    def cells_inputs(master):
        if master not in input_pins:
            input_pins[master] = []
        return input_pins[master]

    for (inst, pin), net in net_of.items():
        if inst in logic_set and not is_output(inst, pin):
            pins = cells_inputs(components[inst]["master"])
            if pin not in pins:
                pins.append(pin)

    def flop_class(flop):
        reset = "no reset" if net_of.get((flop, "RESET_B")) in tied_high else "reset"
        clock_source = driver.get(net_of.get((flop, "CLK")))
        if clock_source and clock_source[0] in gates:
            kind = "gated clock"
        elif feeds_back(flop):
            kind = "enable"
        else:
            kind = "free"
        return f"flop, {reset}, {kind}"

    # table
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.defaultdict(lambda: collections.defaultdict(int))
    for inst in std:
        master = components[inst]["master"]
        if inst in flops:
            unit_shares = [(unit_of(inst, arguments.detail) or "top level", 1.0)]
            kind = flop_class(inst)
        elif inst in gates:
            unit_shares = [(unit_of(inst, arguments.detail) or "top level", 1.0)]
            kind = "clock gate"
        else:
            mask = reach[inst]
            members = [names[bit] for bit in range(len(names)) if mask >> bit & 1] or ["unloaded"]
            unit_shares = [(member, 1.0 / len(members)) for member in members]
            kind = cell_class(master)
        for unit, share in unit_shares:
            table[unit][kind] += share * area(inst)
            counts[unit][kind] += share
    total = sum(sum(row.values()) for row in table.values())

    units = sorted(table, key=lambda unit: -sum(table[unit].values()))
    kinds = [kind for kind in CLASS_ORDER if any(table[unit][kind] for unit in units)]
    header = ["unit"] + kinds + ["total um2", "share %"]
    if arguments.recover:
        header.append("share of recovery um2")
    rows = []
    for unit in units:
        unit_total = sum(table[unit].values())
        row = [unit] + [f"{table[unit][kind]:.0f}" for kind in kinds] + [f"{unit_total:.0f}", f"{100 * unit_total / total:.1f}"]
        if arguments.recover:
            row.append(f"{arguments.recover * unit_total / total:.0f}")
        rows.append(row)
    sums = ["all"] + [f"{sum(table[unit][kind] for unit in units):.0f}" for kind in kinds] + [f"{total:.0f}", "100.0"]
    if arguments.recover:
        sums.append(f"{arguments.recover:.0f}")
    rows.append(sums)
    flop_counts = ["flops"] + [f"{sum(counts[unit][kind] for unit in units):.0f}" if kind.startswith("flop") else ""
                               for kind in kinds] + ["", ""]
    if arguments.recover:
        flop_counts.append("")

    widths = [max(len(row[column]) for row in [header, flop_counts] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = []
    if arguments.title:
        lines += [arguments.title, "=" * len(arguments.title), ""]
    lines.append(f"Generated by scripts/area_table.py from {arguments.def_file}. Do not edit.")
    lines.append("")
    lines.append(rule)
    lines.append(" ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    lines.append(rule)
    for row in rows + [flop_counts]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
