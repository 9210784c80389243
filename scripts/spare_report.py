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
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"spare_report {arguments.level}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
