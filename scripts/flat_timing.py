#!/usr/bin/env python3
"""Flat timing of the top with its four partitions, each mode at the slow and fast corners."""

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SCRIPT = "flow/lib/flat_timing.tcl"
TIMEOUT = 900
FIGURES = ("setup", "hold", "setup_tns", "hold_tns")

# SPEF names that the netlist lacks, and errors of any kind
READ_FAULTS = re.compile(r"STA-16\d\d|^\[?ERROR|^Error")


class CannotRun(Exception):
    pass


def inputs(corner, partition_spef=None):
    """The SPEF of each level for a corner, refused where missing or older than its netlist."""
    spefs = {}
    for level in ("prd_top", "prd_ant"):
        netlist = Path(f"build/{level}/5_final.v")
        spef = Path(f"build/{level}/5_final_{corner}.spef")
        for path in (netlist, spef):
            if not path.exists():
                raise CannotRun(f"no {path}")
        if spef.stat().st_mtime < netlist.stat().st_mtime:
            raise CannotRun(f"{spef} is older than {netlist}")
        spefs[level] = spef
    if partition_spef:
        spefs["prd_ant"] = partition_spef
    return spefs


def session(layout, mode, corner, spefs, log):
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner,
                       FLAT_TOP_SPEF=str(spefs["prd_top"]), FLAT_PARTITION_SPEF=str(spefs["prd_ant"]))
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(shlex.split(layout) + [SCRIPT], env=environment, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=TIMEOUT)
    except FileNotFoundError:
        raise CannotRun(f"no layout tool {shlex.split(layout)[0]}")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{mode} {corner} ran past {TIMEOUT} s")
    return result.returncode, Path(log).read_text(errors="replace"), time.monotonic() - start


def judge(code, text):
    """Figures and faults of one session's log."""
    faults = []
    if code != 0 or "flat: done" not in text:
        faults.append(f"session ended with {code} before its last report")
    read_faults = [line.strip() for line in text.splitlines() if READ_FAULTS.search(line)]
    faults += [f"read fault: {line}" for line in read_faults[:3]]

    figures = {}
    for name in FIGURES:
        found = re.search(rf"^flat: {name} (\S+)$", text, re.M)
        value = float(found.group(1)) if found else math.nan
        if not math.isfinite(value) or abs(value) > 1e6:
            faults.append(f"no {name} figure")
        figures[name] = value

    drivers = re.search(r"^flat: unannotated_drivers (\d+)$", text, re.M)
    partial = re.search(r"^flat: partial_drivers (\d+)$", text, re.M)
    listed = [(pin, int(others)) for pin, others in re.findall(r"^flat: unannotated (\S+) (\d+)$", text, re.M)]
    if not drivers or not partial or int(drivers.group(1)) != len(listed):
        faults.append("annotation report not read")
    else:
        loaded = [pin for pin, others in listed if others > 0]
        if loaded:
            faults.append(f"{len(loaded)} loaded nets without parasitics, first {loaded[0]}")
        if int(partial.group(1)):
            faults.append(f"{partial.group(1)} nets with parasitics in part")
    figures["dangling"] = len(listed)

    for name in ("setup", "hold"):
        if figures[name] < 0:
            faults.append(f"negative {name} slack {figures[name]:.3f} ns")
    return figures, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="layout tool command; the session script is appended")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--selftest", action="store_true", help="time with half of the partition's SPEF and require a fail")
    parser.add_argument("--out", default="build/flat")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    if arguments.selftest:
        try:
            spef = inputs("slow")["prd_ant"]
            text = spef.read_text()
            nets = [found.start() for found in re.finditer(r"^\*D_NET ", text, re.M)]
            if len(nets) < 2:
                raise CannotRun(f"{spef}: no nets")
            half = out / "selftest" / "prd_ant_half.spef"
            half.parent.mkdir(parents=True, exist_ok=True)
            half.write_text(text[:nets[len(nets) // 2]])
            code, log, seconds = session(arguments.layout, "func", "slow", inputs("slow", half),
                                         out / "selftest" / "func_slow.log")
        except CannotRun as reason:
            print(f"flat-timing selftest: FAIL, cannot run: {reason}")
            return 1
        figures, faults = judge(code, log)
        caught = any("without parasitics" in fault for fault in faults)
        print(f"flat-timing selftest: partition SPEF cut after {len(nets) // 2} of {len(nets)} nets, "
              f"{'caught, ' + faults[0] if caught else 'MISSED'}")
        return 0 if caught else 1

    runs = [(mode, corner) for mode in MODES for corner in CORNERS]
    results = {}

    def work(run):
        mode, corner = run
        try:
            code, text, seconds = session(arguments.layout, mode, corner, inputs(corner),
                                          out / f"{mode}_{corner}.log")
            figures, faults = judge(code, text)
        except CannotRun as reason:
            figures, faults, seconds = {}, [f"cannot run: {reason}"], 0.0
        results[run] = (figures, faults, seconds)

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        list(pool.map(work, runs))

    lines = [f"{'mode':6} {'corner':6} {'setup':>8} {'hold':>8} {'setup_tns':>10} {'hold_tns':>9} {'seconds':>8}  result"]
    failed = False
    for run in runs:
        figures, faults, seconds = results[run]
        values = [figures.get(name, math.nan) for name in FIGURES]
        result = "pass" if not faults else "FAIL: " + "; ".join(faults)
        failed |= bool(faults)
        lines.append(f"{run[0]:6} {run[1]:6} {values[0]:8.3f} {values[1]:8.3f} {values[2]:10.3f} {values[3]:9.3f} "
                     f"{seconds:8.1f}  {result}")
    dangling = max(figures.get("dangling", 0) for figures, _, _ in results.values())
    lines.append(f"Slack and TNS in ns. {dangling} drivers have no parasitics and no load.")
    lines.append(f"flat timing: {'FAIL' if failed else 'PASS'}")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
