#!/usr/bin/env python3
"""Cells that the layout stages add, remove or resize, stage against stage, from the partition's DEFs."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_floorplan import FILL_MASTERS, is_std_cell, lef_files, read_def, read_lef_cells  # noqa: E402

FLOP_PREFIX = ("sg13g2_sdfrbpq", "sg13g2_dfrbpq", "sg13g2_sdfrbp", "sg13g2_dfrbp")


# Cells that the layout tool adds are told apart by the prefix of their name.
ADDED_PREFIX = {"clkbuf_": "clock tree", "bank_clock_driver": "clock tree", "hold": "hold buffer",
                "input": "port buffer", "output": "port buffer", "rebuffer": "repair buffer",
                "fanout": "repair buffer", "load_slew": "repair buffer", "max_cap": "repair buffer",
                "split": "repair buffer"}


def kind_of(master, inst=""):
    if master.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
        return "tie"
    if master.startswith(FLOP_PREFIX):
        return "flop"
    if master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
        for prefix, kind in ADDED_PREFIX.items():
            if inst.startswith(prefix):
                return kind
        return "buffer and inverter"
    if master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
        return "clock gate"
    return "logic"


def standard_cells(path, cells):
    components = read_def(path)["components"]
    found = {inst: comp["master"] for inst, comp in components.items()
             if is_std_cell(cells, comp["master"]) and not comp["master"].startswith(FILL_MASTERS)}
    if not found:
        sys.exit(f"repair: no standard cells in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stages", nargs="+", help="DEF files, earliest first")
    arguments = parser.parse_args()
    if len(arguments.stages) < 2:
        sys.exit("repair: give at least two DEF files")

    cells = read_lef_cells(lef_files("prd_ant"))

    def area(master):
        width, height = cells[master]["size"]
        return width * height

    designs = [standard_cells(path, cells) for path in arguments.stages]
    print("from\tto\tchange\tkind\tcells\tarea_um2")
    for before_path, after_path, before, after in zip(arguments.stages, arguments.stages[1:], designs, designs[1:]):
        rows = collections.defaultdict(lambda: [0, 0.0])
        for inst, master in after.items():
            if inst not in before:
                row = rows[("added", kind_of(master, inst))]
                row[0] += 1
                row[1] += area(master)
            elif before[inst] != master:
                change = "resized up" if area(master) > area(before[inst]) else "resized down"
                row = rows[(change, kind_of(master))]
                row[0] += 1
                row[1] += area(master) - area(before[inst])
        for inst, master in before.items():
            if inst not in after:
                row = rows[("removed", kind_of(master, inst))]
                row[0] += 1
                row[1] -= area(master)
        total = sum(area(master) for master in after.values()) - sum(area(master) for master in before.values())
        names = (os.path.basename(before_path), os.path.basename(after_path))
        for (change, kind), (count, change_area) in sorted(rows.items()):
            print(f"{names[0]}\t{names[1]}\t{change}\t{kind}\t{count}\t{change_area:.1f}")
        print(f"{names[0]}\t{names[1]}\tnet\tall\t{len(after) - len(before)}\t{total:.1f}")


if __name__ == "__main__":
    main()
