#!/usr/bin/env python3
"""Spare-cell islands, spare-pin ties and revision cells of a placed level."""

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import FILL_MASTERS, is_std_cell, lef_files, read_def, read_lef_cells  # noqa: E402

ISLAND = re.compile(r"^spare_(\d+)_(\w+)$")
ISLAND_CELLS = {
    "tie_low": "sg13g2_tielo", "tie_high": "sg13g2_tiehi",
    "nand2_0": "sg13g2_nand2_1", "nand2_1": "sg13g2_nand2_1",
    "nor2_0": "sg13g2_nor2_1", "nor2_1": "sg13g2_nor2_1",
    "inv_0": "sg13g2_inv_1", "inv_1": "sg13g2_inv_1",
    "a21oi_0": "sg13g2_a21oi_1", "a21oi_1": "sg13g2_a21oi_1",
    "o21ai_0": "sg13g2_o21ai_1", "o21ai_1": "sg13g2_o21ai_1",
    "mux2": "sg13g2_mux2_1", "xor2": "sg13g2_xor2_1", "buf_4": "sg13g2_buf_4",
    "diode_0": "sg13g2_antennanp", "diode_1": "sg13g2_antennanp",
    "flop_0": "sg13g2_sdfrbpq_1", "flop_1": "sg13g2_sdfrbpq_1",
}
# The specification's island count of each level
ISLANDS = {"prd_ant": 12, "prd_top": 16}
TIES = {"tie_low": "L_LO", "tie_high": "L_HI"}
SCAN_PINS = ("CLK", "SCD", "SCE")
REPEATERS = ("sg13g2_buf_", "sg13g2_dlygate")
LOCKUP = "sg13g2_dllrq_"
# a row of the change's mapping table: name, island, cell, pins, output
MAPPING_ROW = re.compile(r"^\s*\{(\w+)\s+(\d+)\s+(\w+)\s+\{[^}]*\}\s+\w+\}\s*$", re.M)


def used_cells(design, cells):
    """Spare cells that the wiring uses, and spare inputs on a net without a driver.

    An input is used when its net is driven, through buffers, from other than
    the island's ties or a spare pin. An output is used when it reaches more
    than scan inputs through buffers and hold gates. A spare flop's clock and scan pins are wired in
    every release and do not count as use.
    """
    components = design["components"]
    pins_of = collections.defaultdict(dict)
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst != "PIN":
                pins_of[inst][pin] = net

    def is_output(inst, pin):
        return inst == "PIN" or pin in cells[components[inst]["master"]]["outputs"]

    # Spare pins end on the island beside the pin field: at the top a
    # partition's spare outputs, in the partition its own spare inputs.
    def spare_pin(inst, pin):
        if inst == "PIN":
            return pin.startswith("spare_in")
        return cells[components[inst]["master"]]["block"] and pin.startswith("spare_out")

    def passes(inst):
        return inst != "PIN" and not ISLAND.match(inst) and components[inst]["master"].startswith(REPEATERS)

    # the driver of a net, traced back through input buffers
    def source(net, reader):
        for _ in range(16):
            drivers = [member for member in design["nets"][net] if member[0] != reader and is_output(*member)]
            if not drivers:
                return None
            inst, pin = drivers[0]
            if not passes(inst) or "A" not in pins_of[inst]:
                return inst, pin
            net, reader = pins_of[inst]["A"], inst
        return None

    def reaches_logic(net):
        pending, seen = [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"][current]:
                if is_output(inst, pin) and inst != "PIN":
                    continue
                if inst == "PIN" and pin.startswith("scan_out"):
                    continue
                if pin == "SCD" or (inst != "PIN" and components[inst]["master"].startswith(LOCKUP) and pin == "D"):
                    continue
                if passes(inst):
                    pending.extend(net for pin, net in pins_of[inst].items() if is_output(inst, pin))
                    continue
                return True
        return False

    used, floating = set(), set()
    for inst in components:
        match = ISLAND.match(inst)
        if not match or match[2] in TIES:
            continue
        tie_cells = {f"spare_{match[1]}_{tie}" for tie in TIES}
        for pin, net in pins_of[inst].items():
            if pin in SCAN_PINS:
                continue
            if is_output(inst, pin):
                if reaches_logic(net):
                    used.add(inst)
                continue
            driver = source(net, inst)
            if driver is None:
                floating.add(f"{inst}/{pin}")
            elif driver[0] not in tie_cells and not spare_pin(*driver):
                used.add(inst)
    return used, floating


def mapping_cells(path):
    """Spare cells that the change's mapping table names, as island cell names."""
    rows = MAPPING_ROW.findall(open(path).read())
    return {f"spare_{island}_{cell}" for _, island, cell in rows}


def report(level, design, cells):
    """Figures of the spares, and the faults found."""
    units = design["units"]
    components = design["components"]
    faults = []

    def area(name):
        width, height = cells[components[name]["master"]]["size"]
        return width * height

    def centre(name):
        x, y, _ = components[name]["place"]
        width, height = cells[components[name]["master"]]["size"]
        return x / units + width / 2, y / units + height / 2

    islands = collections.defaultdict(dict)
    for name, component in components.items():
        match = ISLAND.match(name)
        if match:
            islands[int(match[1])][match[2]] = name
    for number, members in sorted(islands.items()):
        for cell, master in ISLAND_CELLS.items():
            name = members.get(cell)
            if name is None:
                faults.append(f"island spare_{number} has no {cell}")
            elif components[name]["master"] != master:
                faults.append(f"island spare_{number}: {cell} is a {components[name]['master']}, not a {master}")
            elif not components[name]["place"]:
                faults.append(f"island spare_{number}: {cell} is not placed")
    if len(islands) != ISLANDS[level]:
        faults.append(f"{len(islands)} islands, the specification asks for {ISLANDS[level]}")

    spare_names = [name for members in islands.values() for name in members.values()]
    ties = sorted(name for name in components if name.startswith("spare_tie_"))
    revision = sorted(name for name in components if "u_revision" in name)
    spare_area = sum(area(name) for name in spare_names)

    # largest distance from a placed standard cell to an island's centre
    island_centres = []
    for members in islands.values():
        points = [centre(name) for name in members.values() if components[name]["place"]]
        if points:
            island_centres.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    own = set(spare_names) | set(ties)
    farthest = 0.0
    farthest_cell = None
    for name, component in components.items():
        master = component["master"]
        if name in own or not component["place"] or not is_std_cell(cells, master) or master.startswith(FILL_MASTERS):
            continue
        x, y = centre(name)
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in island_centres) if island_centres else math.inf
        if distance > farthest:
            farthest, farthest_cell = distance, name
    return {
        "islands": len(islands),
        "spare cells": len(spare_names),
        "spare area um2": spare_area,
        "spare flops": sum(1 for name in spare_names if components[name]["master"].startswith("sg13g2_sdfrbpq")),
        "spare-pin ties": len(ties),
        "revision cells": len(revision),
        "revision area um2": sum(area(name) for name in revision),
        "largest distance um": farthest,
        "farthest cell": farthest_cell,
    }, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(ISLANDS))
    parser.add_argument("def_file")
    parser.add_argument("--used", action="store_true", help="list the spare cells that the wiring uses, by island")
    parser.add_argument("--mapping", help="change script whose mapping table must name exactly the used cells")
    arguments = parser.parse_args()
    cells = read_lef_cells(lef_files(arguments.level))
    design = read_def(arguments.def_file)
    if not design["components"]:
        print(f"spare_report: no components read from {arguments.def_file}")
        return 1
    figures, faults = report(arguments.level, design, cells)
    print(f"spares of {arguments.level} in {arguments.def_file}")
    for name, value in figures.items():
        print(f"  {name:20s} {value:.1f}" if isinstance(value, float) else f"  {name:20s} {value}")

    if arguments.used or arguments.mapping:
        used, floating = used_cells(design, cells)
        by_island = collections.defaultdict(list)
        for name in used:
            match = ISLAND.match(name)
            by_island[int(match[1])].append(match[2])
        print(f"  {'used spare cells':20s} {len(used)} in {len(by_island)} islands")
        for island, members in sorted(by_island.items()):
            print(f"    spare_{island:<3d} {len(members):2d}  {' '.join(sorted(members))}")
        if floating:
            print(f"  {'floating inputs':20s} {len(floating)}: {' '.join(sorted(floating))}")
        if arguments.mapping:
            mapped = mapping_cells(arguments.mapping)
            if not mapped:
                faults.append(f"no mapping rows in {arguments.mapping}")
            for name in sorted(mapped - used):
                faults.append(f"{name} is in the mapping of {arguments.mapping} but not wired")
            for name in sorted(used - mapped):
                faults.append(f"{name} is wired but not in the mapping of {arguments.mapping}")

    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"spare_report {arguments.level}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
