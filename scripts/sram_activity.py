#!/usr/bin/env python3
"""Accesses of the partition's banks on the workload, and the share whose data no report uses."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

BANKS = ["u_tone_bank0", "u_tone_bank1", "u_tone_bank2", "u_acc_bank0", "u_acc_bank1", "u_acc_bank2"]
SIGNALS = ["clk", "select", "write", "address", "write_data", "read_data"]


class InputError(Exception):
    pass


def read_vcd(path, banks, partition="u_ant0"):
    """Change lists of the bank wrappers' ports, as (time, value) by bank and signal."""
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"no {path}")
    codes = defaultdict(list)
    changes = {bank: {signal: [] for signal in SIGNALS} for bank in banks}
    scope = []
    time = 0
    with path.open() as vcd:
        for line in vcd:
            line = line.strip()
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                parts = line.split()
                code, name = parts[3], parts[4]
                if scope[-2:-1] == [partition] and scope[-1] in changes and name in SIGNALS:
                    codes[code].append((scope[-1], name))
            elif line.startswith("$enddefinitions"):
                break
        for line in vcd:
            first = line[0]
            if first == "#":
                time = int(line[1:])
            elif first == "b":
                value, code = line[1:].split()
                if code in codes:
                    number = int(value, 2) if "x" not in value and "z" not in value else None
                    for bank, name in codes[code]:
                        changes[bank][name].append((time, number))
            elif first in "01xz" and len(line) > 1:
                code = line[1:].strip()
                if code in codes:
                    number = int(first) if first in "01" else None
                    for bank, name in codes[code]:
                        changes[bank][name].append((time, number))
    for bank in banks:
        for signal in SIGNALS:
            if not changes[bank][signal]:
                raise InputError(f"no activity of {bank}.{signal} in {path}")
    return changes


def samples(bank_changes):
    """Each port's value just before every rising clock edge."""
    edges = [time for time, value in bank_changes["clk"] if value == 1]
    result = []
    pointers = {signal: 0 for signal in SIGNALS}
    values = {signal: None for signal in SIGNALS}
    for edge in edges:
        row = {}
        for signal in SIGNALS[1:]:
            changes = bank_changes[signal]
            index = pointers[signal]
            while index < len(changes) and changes[index][0] < edge:
                values[signal] = changes[index][1]
                index += 1
            pointers[signal] = index
            row[signal] = values[signal]
        result.append(row)
    return result


def owned_blocks(apb_path):
    """Blocks of every carrier that an enabled slot owns in the case."""
    path = Path(apb_path)
    if not path.is_file():
        raise InputError(f"no {path}")
    sets = {}
    enabled = set()
    for line in path.read_text().split("\n"):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        address, data = int(line[:4], 16), int(line[4:], 16)
        if not 0x100 <= address < 0x400:
            continue
        carrier, offset = divmod(address - 0x100, 0x30)
        slot, register = divmod(offset, 0x10)
        if register == 0x8:
            sets[carrier, slot] = (data & 3, data >> 4 & 3)
        elif register == 0x0 and data & 1:
            enabled.add((carrier, slot))
    owned = defaultdict(set)
    for carrier, slot in enabled:
        if (carrier, slot) not in sets:
            raise InputError(f"slot {slot} of carrier {carrier} enabled without a set")
        first, count = sets[carrier, slot]
        owned[carrier].update(range(first, first + count + 1))
    if not owned:
        raise InputError(f"no enabled slot in {path}")
    return owned


def block_of(bank, address):
    index = int(bank[-1])
    if bank.startswith("u_tone"):
        carrier = address >> 5
        tone = 3 * (address & 15) + index
        return carrier, tone // 12
    carrier = address >> 4 & 15
    if address >> 8:
        preamble = 3 * (address & 15) + (index + 2) % 3
    else:
        preamble = 3 * (address & 15) + index
    return carrier, preamble // 12


KINDS = ("read-modify", "write", "read")


def read_json(path, keys):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"no {path}")
    try:
        data = json.loads(path.read_text())
    except (UnicodeDecodeError, json.JSONDecodeError) as error:
        raise InputError(f"unreadable {path}: {error}")
    missing = [key for key in keys if key not in data]
    if missing:
        raise InputError(f"{path} lacks {', '.join(missing)}")
    if sorted(data["banks"]) != sorted(BANKS):
        raise InputError(f"{path} holds banks {', '.join(sorted(data['banks']))}")
    return data


def reference_main(argv):
    parser = argparse.ArgumentParser(prog="sram_activity.py reference",
                                     description="Write a release's bank accesses as reference data")
    parser.add_argument("--json", required=True, help="sram.json that this script wrote")
    parser.add_argument("--release", required=True)
    parser.add_argument("--label", required=True, help="run and layout that made the counts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    try:
        data = read_json(args.json, ("cycles", "banks"))
        reference = {"generated": f"generated by scripts/sram_activity.py reference from {args.label}; do not edit",
                     "release": args.release, "cycles": data["cycles"], "banks": data["banks"]}
        Path(args.out).write_text(json.dumps(reference, indent=1) + "\n")
    except InputError as error:
        print(f"sram_activity reference: FAIL: {error}")
        return 1
    print(f"sram_activity reference: release {args.release}, {data['cycles']} cycles, {args.out}")
    return 0


def comparison(reference, counts, cycles):
    release = reference["release"]
    rows = []
    for bank in BANKS:
        for kind in KINDS:
            old = reference["banks"][bank].get(kind, 0)
            new = counts[bank].get(kind, 0)
            rows.append([f"``{bank}``", kind, f"{old:,}", f"{new:,}", f"{new - old:+,}"])
    header = ["bank", "access", f"release {release}", "this release", "change"]
    title = f"Bank accesses beside release {release}"
    lines = ["", title, "-" * len(title), "",
             f"Release {release} ran {reference['cycles']:,} cycles and this release {cycles:,}. Its counts are"
             f" read from its reference data, {reference['generated']}.", "",
             ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines += [f"     - {cell}" for cell in row[1:]]
    changed = sum(1 for row in rows if row[4] != "+0")
    return lines, changed


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "reference":
        return reference_main(sys.argv[2:])
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--apb", required=True, help="the case's register writes")
    parser.add_argument("--label", required=True)
    parser.add_argument("--reference", help="reference data of an earlier release, printed beside this one")
    parser.add_argument("--out", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()
    try:
        message = analyse(args)
    except InputError as error:
        print(f"sram_activity: FAIL: {error}")
        return 1
    print(f"sram_activity: {message}")
    return 0


def analyse(args):
    reference = read_json(args.reference, ("release", "generated", "cycles", "banks")) if args.reference else None
    owned = owned_blocks(args.apb)
    changes = read_vcd(args.vcd, BANKS)
    counts = {}
    cycles = None
    for bank in BANKS:
        rows = samples(changes[bank])
        cycles = len(rows)
        accesses = []
        for cycle, row in enumerate(rows):
            if row["select"] == 1:
                accesses.append((cycle, row["write"], row["address"], row["write_data"], row["read_data"]))
        writes = {(cycle, address): (data, old) for cycle, write, address, data, old in accesses if write == 1}
        tally = defaultdict(int)
        for cycle, write, address, data, old in accesses:
            if address is None or write is None:
                raise InputError(f"{bank}: unknown address or write at cycle {cycle}")
            carrier, block = block_of(bank, address)
            unused_block = block not in owned.get(carrier, set())
            if write == 1:
                kind = "write"
                unchanged = old is not None and data == old
            else:
                kind = "read-modify" if (cycle + 2, address) in writes else "read"
                unchanged = False
                if kind == "read-modify":
                    new, previous = writes[cycle + 2, address]
                    unchanged = previous is not None and new == previous
            tally[kind] += 1
            if unused_block:
                tally[kind + " unowned"] += 1
            elif unchanged:
                tally[kind + " unchanged"] += 1
        counts[bank] = dict(tally)

    classes = {"tone banks": BANKS[:3], "accumulator banks": BANKS[3:]}
    names = {
        "tone banks": {"read-modify": "flush read", "write": "flush write", "read": "differencing read"},
        "accumulator banks": {"read-modify": "differencing read", "write": "differencing write", "read": "readout read"},
    }
    schedule = {
        "tone banks": {"read-modify": 0.25, "write": 0.25, "read": 0.5},
        "accumulator banks": {"read-modify": 0.25, "write": 0.25, "read": 0.5},
    }
    rows = []
    summary = {"cycles": cycles, "banks": counts, "owned_blocks": {c: sorted(b) for c, b in owned.items()}}
    for label, banks in classes.items():
        total_all = unused_all = 0
        for kind in ("read-modify", "write", "read"):
            total = sum(counts[bank].get(kind, 0) for bank in banks)
            unowned = sum(counts[bank].get(kind + " unowned", 0) for bank in banks)
            unchanged = sum(counts[bank].get(kind + " unchanged", 0) for bank in banks)
            total_all += total
            unused_all += unowned + unchanged
            rows.append([label, names[label][kind], f"{total / cycles / len(banks):.4f}",
                         f"{schedule[label][kind]:.2f}", f"{total:,}",
                         f"{100 * unowned / total:.1f}" if total else "-",
                         f"{100 * unchanged / total:.1f}" if total else "-"])
        summary[label] = {"accesses": total_all, "unused": unused_all}
        rows.append([label, "all", f"{total_all / cycles / len(banks):.4f}", "1.00", f"{total_all:,}",
                     "", f"{100 * unused_all / total_all:.1f} unused in all"])

    note = (f"Counted at the wrappers of ``u_ant0`` over {cycles:,} cycles of the workload. The schedule column "
            "is the wheel's share of cycles for each kind. Unowned accesses reach words of blocks that no "
            "enabled slot of their carrier owns, so no report reads their data. Unchanged ones are "
            "read-modify-writes that write back the word they read (a zero update).")
    header = ["bank class", "access", "per bank and cycle", "schedule", "count", "unowned %", "unchanged %"]
    lines = ["SRAM accesses of the partition on the workload", "=" * 46, "",
             f"Generated by scripts/sram_activity.py from {args.label} (make power-breakdown). Do not edit.", "",
             note, "",
             ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines += [f"     - {cell}" for cell in row[1:]]
    changed = None
    if reference:
        more, changed = comparison(reference, counts, cycles)
        lines += more
    Path(args.out).write_text("\n".join(lines) + "\n")
    Path(args.json).write_text(json.dumps(summary, indent=1))
    beside = "" if changed is None else f", {changed} access counts differ from release {reference['release']}"
    return f"{cycles} cycles{beside}, {args.out}"


if __name__ == "__main__":
    sys.exit(main())
