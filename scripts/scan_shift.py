#!/usr/bin/env python3
"""Shifts random bits through every scan chain of the routed netlists."""

import argparse
import re
import sys
from pathlib import Path

from simulation import LEVELS, CannotRun, final_netlists, simulate, write_file_list

TIMEOUT = 900
CUT_REGISTER = 1000


def stitched_chains(level, log=None, netlist=None):
    """Chain lengths in registers, in scan port order, as the flow's stitch reported them.

    A chain through a partition holds the partition's chain and then the top's
    own registers behind it. A lockup latch between them adds no shift cycle.
    """
    log = Path(log or f"build/{level}/logs/2_place.log")
    netlist = Path(netlist or f"build/{level}/5_final.v")
    if not log.exists() or not netlist.exists():
        raise CannotRun(f"no stitch report {log} or netlist {netlist}")
    if log.stat().st_mtime > netlist.stat().st_mtime:
        raise CannotRun(f"{log} is newer than {netlist}, the layout is being rebuilt")
    lengths = {}
    through = {}
    for line in log.read_text().splitlines():
        stitched = re.match(r"scan: chain (\d+) on (\w+), (\d+) registers$", line)
        passed = re.match(r"scan: chain (\d+) through (\w+)(?: and (\d+) registers on \w+)?$", line)
        if stitched:
            lengths[int(stitched.group(1))] = int(stitched.group(3))
        elif passed:
            instance = passed.group(2)
            own = int(passed.group(3) or 0)
            through.setdefault(instance, []).append((int(passed.group(1)), own))
    if through:
        partition = stitched_chains("prd_ant")
        for chains in through.values():
            if len(chains) != len(partition):
                raise CannotRun(f"{log}: {len(chains)} chains through a partition of {len(partition)}")
            for inner, (chain, own) in enumerate(sorted(chains)):
                lengths[chain] = partition[inner] + own
    if not lengths or sorted(lengths) != list(range(len(lengths))):
        raise CannotRun(f"{log}: chains {sorted(lengths)} are not numbered from 0 without gaps")
    return [lengths[chain] for chain in range(len(lengths))]


def scan_port_width(netlist, top):
    text = netlist.read_text()
    module = text.find(f"module {top} ")
    found = re.search(r"input \[(\d+):0\] scan_in;", text[module:])
    if module < 0 or not found:
        raise CannotRun(f"{netlist}: no scan_in port on {top}")
    return int(found.group(1)) + 1


def cut_chain(netlist, copy):
    """Ties the scan input of one register low, which cuts the chain that holds it."""
    text = netlist.read_text()
    inputs = list(re.finditer(r"\.SCD\(([^()]+)\)", text))
    if len(inputs) <= CUT_REGISTER:
        raise CannotRun(f"{netlist}: only {len(inputs)} scan inputs")
    cut = inputs[CUT_REGISTER]
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text[:cut.start()] + ".SCD(1'b0)" + text[cut.end():])
    return cut.group(1).strip()


def run_level(level, netlists, arguments, work):
    if level == "prd_top":
        lengths = stitched_chains(level, arguments.stitch_log, arguments.top_netlist)
    else:
        lengths = stitched_chains(level)
    width = scan_port_width(netlists[-1], level)
    if width != len(lengths):
        raise CannotRun(f"{level}: {width} scan ports, {len(lengths)} chains stitched")
    work.mkdir(parents=True, exist_ok=True)
    chains = work / "chains.txt"
    chains.write_text("".join(f"{length}\n" for length in lengths))
    file_list = work / "files.f"
    write_file_list(file_list, netlists + [Path("tests/scan/scan_check.sv"), Path(f"tests/scan/{level}_scan_tb.sv")])

    code, text, seconds = simulate(arguments.simulator, arguments.netlist_options, file_list, f"{level}_scan_tb",
                                   [f"+chains={chains}"], work / "sim.log", TIMEOUT)
    results = re.findall(r"^SCAN chain (\d+) length (\d+) (pass|FAIL)", text, re.M)
    if len(results) != len(lengths):
        raise CannotRun(f"{level}: {len(results)} chain results for {len(lengths)} chains, see {work / 'sim.log'}")
    failed = [int(chain) for chain, _, state in results if state == "FAIL"]
    passed = code == 0 and not failed and re.search(r"^SCAN PASS$", text, re.M) and "ERROR" not in text
    return bool(passed), failed, lengths, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", default=list(LEVELS))
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--netlist-options", default="", help="simulator options for gate-level netlists")
    parser.add_argument("--selftest", action="store_true", help="cut one chain in a copy of each netlist and require a fail")
    parser.add_argument("--work", default="build/own/scan")
    parser.add_argument("--top-netlist", help="routed top netlist in place of build/prd_top/5_final.v")
    parser.add_argument("--stitch-log", help="the top's stitch report in place of build/prd_top/logs/2_place.log")
    arguments = parser.parse_args()

    status = 0
    for level in arguments.levels:
        work = Path(arguments.work) / level
        try:
            netlists = final_netlists(level, arguments.top_netlist)
            if arguments.selftest:
                copy = work / "selftest" / f"{level}_cut.v"
                net = cut_chain(netlists[-1], copy)
                passed, failed, lengths, seconds = run_level(level, netlists[:-1] + [copy], arguments, work / "selftest")
                caught = not passed and len(failed) == 1
                print(f"scan-shift selftest {level}: scan input on {net} tied low, "
                      f"{'caught on chain ' + str(failed[0]) if caught else 'MISSED, failing chains ' + str(failed)}")
                status |= not caught
            else:
                passed, failed, lengths, seconds = run_level(level, netlists, arguments, work)
                print(f"scan-shift {level}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} registers, "
                      f"{'pass' if passed else 'FAIL on chains ' + str(failed)}, {seconds:.1f} s")
                status |= not passed
        except CannotRun as reason:
            print(f"scan-shift {level}: FAIL, cannot run: {reason}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
