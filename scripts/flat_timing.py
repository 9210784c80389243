#!/usr/bin/env python3
"""Flat timing of the top with its four partitions, each mode at the slow and fast corners."""

import argparse
import functools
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
TOP_BUILD = Path("build/prd_top")
PARTITION_BUILD = Path("build/prd_ant")
PARTITIONS = ("u_ant0", "u_ant1", "u_ant2", "u_ant3")
CLOCK_GROUPS = {"clk": ("top",) + PARTITIONS, "pclk": ("top",)}

# SPEF names that the netlist lacks, and errors of any kind
READ_FAULTS = re.compile(r"STA-16\d\d|^\[?ERROR|^Error")


class CannotRun(Exception):
    pass


def inputs(corner, partition_spef=None, top_spef=None, top_netlist=None, top_build=TOP_BUILD):
    """Netlist and SPEFs for a corner, refused where missing or older than their netlist."""
    files = {}
    for level, folder in (("prd_top", Path(top_build)), ("prd_ant", PARTITION_BUILD)):
        netlist = folder / "5_final.v"
        spef = folder / f"5_final_{corner}.spef"
        for path in (netlist, spef):
            if not path.exists():
                raise CannotRun(f"no {path}")
        if spef.stat().st_mtime < netlist.stat().st_mtime:
            raise CannotRun(f"{spef} is older than {netlist}")
        files[level] = spef
    files["netlist"] = top_netlist or Path(top_build) / "5_final.v"
    if partition_spef:
        files["prd_ant"] = partition_spef
    if top_spef:
        files["prd_top"] = top_spef
    return files


def session(layout, mode, corner, files, log):
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_TOP_NETLIST=str(files["netlist"]),
                       FLAT_TOP_SPEF=str(files["prd_top"]), FLAT_PARTITION_SPEF=str(files["prd_ant"]))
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


@functools.lru_cache(maxsize=None)
def spef_ports(path):
    """Ports that the nets of a SPEF connect, with its name map resolved."""
    text = Path(path).read_text(errors="replace")
    start = text.find("*D_NET ")
    if start < 0:
        raise CannotRun(f"{path}: no nets")
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text[:start], re.M))
    connected = set()
    for name in re.findall(r"^\*P (\S+) [IOB]\b", text[start:], re.M):
        if name.startswith("*"):
            name = names.get(name[1:], name)
        connected.add(name.replace("\\", ""))
    return frozenset(connected)


def port_faults(text, files):
    """Ports of each level whose net its own SPEF lacks."""
    faults = []
    # An input of the top that nothing reads has no wire, and no SPEF net.
    unloaded = {pin for pin, loads in re.findall(r"^flat: unannotated (\S+) (\S+)$", text, re.M) if loads == "0"}
    for level in ("prd_top", "prd_ant"):
        ports = re.findall(rf"^flat: port {level} (\S+)$", text, re.M)
        if not ports:
            faults.append(f"no ports of {level} listed")
            continue
        missing = sorted(set(ports) - spef_ports(str(files[level])) - (unloaded if level == "prd_top" else set()))
        if missing:
            faults.append(f"{len(missing)} ports of {level} whose net is missing from {files[level]}, first {missing[0]}")
    return faults


def clock_figures(text, faults):
    """Sinks, earliest and latest arrival of each clock, group and kind of sink."""
    unclocked = re.search(r"^flat: unclocked_sinks (\d+)$", text, re.M)
    if not unclocked:
        faults.append("clock report not read")
    elif int(unclocked.group(1)):
        faults.append(f"{unclocked.group(1)} register clock pins without a clock")
    clocks = {}
    for clock, group, kind, count, earliest, latest, first, last in re.findall(
            r"^flat: clock (\S+) (\S+) (register|sram) (\d+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        clocks[clock, group, kind] = (int(count), float(earliest), float(latest), first, last)
    for clock, groups in CLOCK_GROUPS.items():
        for group in groups:
            if (clock, group, "register") not in clocks:
                faults.append(f"no {clock} registers in {group}")
    if not any(kind == "sram" for _, _, kind in clocks):
        faults.append("no SRAM clock pins")
    return clocks


def worst_paths(text):
    """Start, end and group of the reported path with the least slack, for setup and for hold."""
    worst = {}
    for block in re.split(r"(?m)^(?=Startpoint: )", text)[1:]:
        start = re.match(r"Startpoint: (\S+)", block)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+?)\s*$", block, re.M)
        kind = re.search(r"^Path Type: (max|min)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not (start and end and group and kind and slack):
            continue
        name = "setup" if kind.group(1) == "max" else "hold"
        path = (float(slack.group(1)), start.group(1), end.group(1), group.group(1))
        if name not in worst or path[0] < worst[name][0]:
            worst[name] = path
    return worst


def judge(code, text, files):
    """Figures and faults of one session's log."""
    faults = []
    if code != 0 or "flat: done" not in text:
        faults.append(f"session ended with {code} before its last report")
    faults += port_faults(text, files)
    read_faults = [line.strip() for line in text.splitlines() if READ_FAULTS.search(line)]
    faults += [f"read fault: {line}" for line in read_faults[:3]]

    figures = {}
    for name in FIGURES:
        found = re.search(rf"^flat: {name} (\S+)$", text, re.M)
        value = float(found.group(1)) if found else math.nan
        if not math.isfinite(value) or abs(value) > 1e6:
            faults.append(f"no {name} figure")
        figures[name] = value

    # A driver may lack parasitics only where its flat net has no load.
    drivers = re.search(r"^flat: unannotated_drivers (\d+)$", text, re.M)
    partial = re.search(r"^flat: partial_drivers (\d+)$", text, re.M)
    listed = re.findall(r"^flat: unannotated (\S+) (\S+)$", text, re.M)
    if not drivers or not partial or int(drivers.group(1)) != len(listed):
        faults.append("annotation report not read")
    else:
        loaded = [pin for pin, loads in listed if loads != "0"]
        if loaded:
            faults.append(f"{len(loaded)} loaded nets without parasitics, first {loaded[0]}")
        if int(partial.group(1)):
            faults.append(f"{partial.group(1)} nets with parasitics in part")
    figures["unloaded"] = sorted(pin for pin, loads in listed if loads == "0")
    figures["clocks"] = clock_figures(text, faults)

    for name in ("setup", "hold"):
        if figures[name] < 0:
            faults.append(f"negative {name} slack {figures[name]:.3f} ns")

    # The worst slack must come with its path among the reported ones.
    paths = worst_paths(text)
    for name in ("setup", "hold"):
        if name not in paths or abs(paths[name][0] - figures[name]) > 0.0015:
            faults.append(f"no reported path for the worst {name} slack")
    figures["paths"] = paths
    return figures, faults


def clock_report(results):
    """Insertion and spread of each clock by group, from the functional sessions."""
    header = (f"{'clock':5} {'corner':6} {'group':7} {'registers':>9} {'srams':>5} "
              f"{'earliest':>8} {'latest':>8} {'spread':>6} {'sram_earliest':>13} {'sram_latest':>11}")
    lines, extremes = [header], []
    for corner in CORNERS:
        clocks = results[("func", corner)][0].get("clocks", {})
        for clock, groups in CLOCK_GROUPS.items():
            rows = list(groups) + (["all"] if len(groups) > 1 else [])
            for row in rows:
                members = groups if row == "all" else (row,)
                registers = [clocks[clock, group, "register"] for group in members if (clock, group, "register") in clocks]
                srams = [clocks[clock, group, "sram"] for group in members if (clock, group, "sram") in clocks]
                sinks = registers + srams
                if not sinks:
                    continue
                earliest = min(sinks, key=lambda figure: figure[1])
                latest = max(sinks, key=lambda figure: figure[2])
                sram_span = (f"{min(f[1] for f in srams):13.3f} {max(f[2] for f in srams):11.3f}" if srams
                             else f"{'-':>13} {'-':>11}")
                lines.append(f"{clock:5} {corner:6} {row:7} {sum(f[0] for f in registers):9d} "
                             f"{sum(f[0] for f in srams):5d} {earliest[1]:8.3f} {latest[2]:8.3f} "
                             f"{latest[2] - earliest[1]:6.3f} {sram_span}")
                extremes.append(f"{clock} {corner} {row}: earliest {earliest[3]}, latest {latest[4]}")
    lines.append("Arrival of the rising edge at register and SRAM clock pins in ns, without OCV derates, "
                 "func mode; spread is latest less earliest.")
    return lines + [""] + extremes


def selftest(layout, out, jobs, top_build=TOP_BUILD):
    """Plant three faults, each in a copy of one input, and require each to fail."""
    folder = out / "selftest"
    folder.mkdir(parents=True, exist_ok=True)
    files = inputs("slow", top_build=top_build)
    text = files["prd_ant"].read_text()
    nets = [found.start() for found in re.finditer(r"^\*D_NET ", text, re.M)]
    if len(nets) < 2:
        raise CannotRun(f"{files['prd_ant']}: no nets")

    # half of the partition's nets
    half = folder / "prd_ant_half.spef"
    half.write_text(text[:nets[len(nets) // 2]])

    # every net of the partition that reaches one of its ports
    blocks = re.split(r"(?m)^(?=\*D_NET )", text)
    kept = [block for block in blocks if not re.search(r"(?m)^\*P \S+ [IOB]\b", block)]
    if len(kept) == len(blocks):
        raise CannotRun(f"{files['prd_ant']}: no net reaches a port")
    boundary = folder / "prd_ant_no_ports.spef"
    boundary.write_text("".join(kept))

    # the clock of u_ant0 left open
    netlist = files["netlist"].read_text()
    opened, count = re.subn(r"(prd_ant u_ant0 \([^;]*?\.clk\()[^)]*(\))", r"\1\2", netlist, count=1, flags=re.S)
    if count != 1:
        raise CannotRun(f"{files['netlist']}: no clock pin on u_ant0")
    open_clock = folder / "prd_top_open_clock.v"
    open_clock.write_text(opened)

    cases = [
        ("half", "partition SPEF cut after half of its nets",
         inputs("slow", partition_spef=half, top_build=top_build), "without parasitics"),
        ("ports", f"partition SPEF without its {len(blocks) - len(kept)} port nets",
         inputs("slow", partition_spef=boundary, top_build=top_build), "missing from"),
        ("clock", "top netlist with the clock of u_ant0 open",
         inputs("slow", top_netlist=open_clock, top_build=top_build), "without a clock"),
    ]

    def run(case):
        tag, name, case_files, expected = case
        code, log, seconds = session(layout, "func", "slow", case_files, folder / f"{tag}.log")
        figures, faults = judge(code, log, case_files)
        caught = [fault for fault in faults if expected in fault]
        return name, caught

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        outcomes = list(pool.map(run, cases))
    for name, caught in outcomes:
        print(f"flat-timing selftest: {name}: {'caught, ' + caught[0] if caught else 'MISSED'}")
    return all(caught for _, caught in outcomes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="layout tool command; the session script is appended")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--selftest", action="store_true", help="plant faults in copies of the inputs and require each to fail")
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--top", default=str(TOP_BUILD),
                        help="folder of the routed top's 5_final.v and SPEFs; the partition is build/prd_ant's")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    if arguments.selftest:
        try:
            passed = selftest(arguments.layout, out, arguments.jobs, arguments.top)
        except CannotRun as reason:
            print(f"flat-timing selftest: FAIL, cannot run: {reason}")
            return 1
        return 0 if passed else 1

    runs = [(mode, corner) for mode in MODES for corner in CORNERS]
    results = {}

    def work(run):
        mode, corner = run
        try:
            files = inputs(corner, top_build=arguments.top)
            code, text, seconds = session(arguments.layout, mode, corner, files, out / f"{mode}_{corner}.log")
            figures, faults = judge(code, text, files)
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
    lines.append("")
    lines.append("Worst paths:")
    for run in runs:
        paths = results[run][0].get("paths", {})
        for name in ("setup", "hold"):
            if name in paths:
                slack, start, end, group = paths[name]
                lines.append(f"  {run[0]} {run[1]} {name} {slack:.3f} ({group}): {start} -> {end}")
    lines.append("")
    lines.append(f"Top from {arguments.top}, partitions from {PARTITION_BUILD}.")
    unloaded = sorted({pin for figures, _, _ in results.values() for pin in figures.get("unloaded", [])})
    lines.append(f"Slack and TNS in ns. {len(unloaded)} drivers have no parasitics and no load "
                 f"(listed in {out / 'unloaded_drivers.txt'}).")
    lines.append(f"flat timing: {'FAIL' if failed else 'PASS'}")
    (out / "unloaded_drivers.txt").write_text("".join(f"{pin}\n" for pin in unloaded))
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    clock_lines = clock_report(results)
    (out / "clock_tree.txt").write_text("\n".join(clock_lines) + "\n")
    print("\n".join(clock_lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
