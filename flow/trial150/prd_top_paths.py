#!/usr/bin/env python3
"""Setup endpoints of the top, or of the flat hierarchy, by path class."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PARTITION = re.compile(r"^(u_ant\d)/")

# First match wins, so crossings, enables and ports come before the units.
CLASSES = (
    # The flow's own mode leaves scan_en and test_mode free, and sign-off's
    # modes hold them, so these paths count apart.
    ("test control, flow mode only", lambda p: p["start"].split("/")[0] in ("scan_en", "test_mode")),
    ("APB crossings", lambda p: p["start_clock"] != p["end_clock"] and "pclk" in (p["start_clock"], p["end_clock"])),
    ("resets", lambda p: p["start"].split("/")[0] in ("rst_n", "presetn") or p["check"] in ("recovery", "removal")
               or p["end"].endswith("/RESET_B")),
    ("clock gate enables", lambda p: p["end"].endswith("/GATE")),
    ("scan lockup latches", lambda p: p["end"].startswith("scan_lockup_")),
    ("flat paths between levels", lambda p: p["flat"] and level(p["start"]) != level(p["end"])),
    ("partition ports", lambda p: not p["flat"] and (PARTITION.match(p["start"]) or PARTITION.match(p["end"]))),
    ("report link ports", lambda p: p["start"].startswith("rpt_") or p["end"].startswith("rpt_")),
    ("sample link ports", lambda p: p["start"].startswith(("smp", "frame_strobe")) or p["end"].startswith("smp")),
    ("APB ports", lambda p: p["start"].startswith("apb_") or p["end"].startswith("apb_")),
    ("scan ports", lambda p: p["start"].startswith(("scan_", "test_mode")) or p["end"].startswith("scan_")),
    ("bank reads and writes", lambda p: "_bank" in p["start"] or "_bank" in p["end"]),
    ("lane MACs", lambda p: inner(p["end"]).startswith("u_lane")),
    ("flush and differencing", lambda p: inner(p["end"]).startswith(("u_flush", "u_diff"))),
    ("partition inside, other", lambda p: PARTITION.match(p["end"]) is not None),
    ("register file reads across the spine", lambda p: p["end"].startswith("u_regs.access_read_data")),
    ("register file, other", lambda p: p["end"].startswith("u_regs.")),
    ("report FIFO", lambda p: p["end"].startswith("u_report.") or p["start"].startswith("u_report.u_fifo")),
    ("combiner and CORDIC", lambda p: p["end"].startswith("u_combine.")),
    ("hop table", lambda p: p["end"].startswith("u_hop_table.")),
    ("scheduler", lambda p: p["end"].startswith(("u_sched.", "u_action_queue."))),
    ("links", lambda p: p["end"].startswith("u_link")),
    ("APB bridge", lambda p: p["end"].startswith(("u_apb.", "u_apb_reset.", "u_core_reset."))),
)


def level(pin):
    found = PARTITION.match(pin)
    return found.group(1) if found else "top"


def inner(pin):
    return PARTITION.sub("", pin)


def classify(path):
    for name, test in CLASSES:
        if test(path):
            return name
    return "other"


def read_signoff(path):
    """Slack lines of a sign-off timing facts file, with each register's clock."""
    clock_of = {}
    paths = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink":
            clock_of[fields[2].rsplit("/", 1)[0]] = fields[1]
        elif fields[0] == "slack" and fields[1] == "max":
            paths.append({"check": fields[2].split()[-1], "slack": float(fields[4]), "end": fields[5],
                          "start": fields[6]})
    for entry in paths:
        entry["start_clock"] = clock_of.get(entry["start"].rsplit("/", 1)[0], "port")
        entry["end_clock"] = clock_of.get(entry["end"].rsplit("/", 1)[0], "port")
    return paths


def read_endpoints(path):
    """Lines 'endpoint slack check end start start_clock end_clock' of the trial's own sessions."""
    paths = []
    listed = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["listed"] and len(fields) == 2:
            listed = int(fields[1])
        elif len(fields) == 7 and fields[0] == "endpoint":
            paths.append({"check": fields[2], "slack": float(fields[1]), "end": fields[3], "start": fields[4],
                          "start_clock": fields[5], "end_clock": fields[6]})
        else:
            raise SystemExit(f"prd_top_paths: unread line in {path}: {line}")
    # The session ends the list with its count, so a cut list fails.
    if listed is None or listed != len(paths):
        raise SystemExit(f"prd_top_paths: {path} lists {len(paths)} endpoints against its count {listed}")
    return paths


def shift_to_period(entry, old, new, bounds):
    """Slack at the new core period, for paths timed against clk or a bound that moves with it."""
    clocks = (entry["start_clock"], entry["end_clock"])
    if entry["start"].split("/")[0] in ("rst_n", "presetn"):
        return entry["slack"] + bounds["reset"]
    if "pclk" in clocks and "clk" in clocks:
        if entry["start"].startswith(("u_apb.access_address", "u_apb.access_write")):
            return entry["slack"] + bounds["held"]
        return entry["slack"] + bounds["handshake"]
    if "clk" in clocks or (entry["end_clock"] == "port" and entry["start_clock"] == "port"):
        return entry["slack"] - (old - new)
    return entry["slack"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--signoff", help="sign-off's timing facts (sta.tsv) of one mode and corner")
    source.add_argument("--endpoints", help="endpoint lines of a trial session")
    parser.add_argument("--flat", action="store_true", help="the paths run through the partitions' netlists")
    parser.add_argument("--below", type=float, default=0.0, help="count endpoints with less slack than this")
    parser.add_argument("--from-period", type=float, help="period of the report, to estimate slack at --to-period")
    parser.add_argument("--to-period", type=float)
    parser.add_argument("--bound-change", nargs=3, type=float, metavar=("HANDSHAKE", "HELD", "RESET"),
                        default=(0.0, 0.0, 0.0), help="change of the crossing and reset bounds in ns")
    arguments = parser.parse_args()

    paths = read_signoff(arguments.signoff) if arguments.signoff else read_endpoints(arguments.endpoints)
    bounds = dict(zip(("handshake", "held", "reset"), arguments.bound_change))
    classes = defaultdict(list)
    for entry in paths:
        entry["flat"] = arguments.flat
        if arguments.from_period and arguments.to_period:
            entry["slack"] = shift_to_period(entry, arguments.from_period, arguments.to_period, bounds)
        if entry["slack"] < arguments.below:
            classes[classify(entry)].append(entry)

    print(f"{'class':40} {'count':>6} {'worst':>8}  worst path")
    order = [name for name, _ in CLASSES] + ["other"]
    for name in order:
        if name not in classes:
            continue
        members = classes[name]
        worst = min(members, key=lambda entry: entry["slack"])
        print(f"{name:40} {len(members):6d} {worst['slack']:8.3f}  {worst['start']} -> {worst['end']}")
    print(f"{'all':40} {sum(len(m) for m in classes.values()):6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
