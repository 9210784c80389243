#!/usr/bin/env python3
"""Four-state reset of each level, RTL and routed netlist, with no control output unknown from reset on."""

import argparse
import json
import re
import sys
from pathlib import Path

from simulation import LEVELS, CannotRun, final_netlists, simulate, write_file_list

TIMEOUT = 600
DESIGNS = {"prd_ant": "designs/prd_ant.json", "prd_top": "design.json"}
CONTROLS = {
    "prd_ant": ["job_done", "rd_valid"],
    "prd_top": ["smp0_ready", "smp1_ready", "smp2_ready", "smp3_ready", "rpt_valid", "apb_pready", "apb_pslverr"],
}

# One control register's reset taken out of a copy of its RTL file, for
# the self-test.
FAULTS = {
    "prd_ant": ("rtl/prd_readout.sv", "      rd_valid <= 1'b0;\n", "rd_valid"),
    "prd_top": ("rtl/prd_report.sv", "      rpt_valid <= 1'b0;\n", "rpt_valid"),
}


def rtl_files(level):
    with open(DESIGNS[level]) as design:
        return [Path(name) for name in json.load(design)["files"]]


def plant_fault(level, work):
    source, line, port = FAULTS[level]
    text = Path(source).read_text()
    if text.count(line) != 1:
        raise CannotRun(f"{source}: the reset line of {port} is not found exactly once")
    copy = work / Path(source).name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text.replace(line, ""))
    return Path(source), copy, port


def run(level, view, sources, arguments, work):
    """Returns the unknown count of each control output and the seconds taken."""
    file_list = work / "files.f"
    write_file_list(file_list, sources + [Path(f"tests/reset/{level}_reset_tb.sv")])
    options = arguments.netlist_options if view == "netlist" else ""
    code, text, seconds = simulate(arguments.simulator, options, file_list, f"{level}_reset_tb", [],
                                   work / "sim.log", TIMEOUT)
    unknown = {}
    for port, count, samples in re.findall(r"^RESET (\w+) unknown in (\d+) of (\d+) samples$", text, re.M):
        if int(samples) == 0:
            raise CannotRun(f"{level} {view}: {port} never sampled")
        unknown[port] = int(count)
    if sorted(unknown) != sorted(CONTROLS[level]):
        raise CannotRun(f"{level} {view}: results for {sorted(unknown)}, see {work / 'sim.log'}")
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    verdict = re.search(r"^RESET (PASS)$", text, re.M) is not None
    passed = code == 0 and verdict and not errors and not any(unknown.values())
    return passed, unknown, errors, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", default=list(LEVELS))
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--netlist-options", default="", help="simulator options for gate-level netlists")
    parser.add_argument("--selftest", action="store_true", help="take one control register's reset out of a copy of the RTL")
    parser.add_argument("--work", default="build/own/reset")
    arguments = parser.parse_args()

    status = 0
    for level in arguments.levels:
        try:
            if arguments.selftest:
                work = Path(arguments.work) / level / "selftest"
                source, copy, port = plant_fault(level, work)
                sources = [copy if name == source else name for name in rtl_files(level)]
                passed, unknown, errors, seconds = run(level, "rtl", sources, arguments, work)
                caught = not passed and unknown[port] > 0
                print(f"reset-x selftest {level}: reset of {port} taken out of {source}, "
                      f"{'caught, unknown in ' + str(unknown[port]) + ' samples' if caught else 'MISSED'}")
                status |= not caught
                continue

            for view in ("rtl", "netlist"):
                work = Path(arguments.work) / level / view
                sources = rtl_files(level) if view == "rtl" else final_netlists(level)
                passed, unknown, errors, seconds = run(level, view, sources, arguments, work)
                bad = [port for port, count in unknown.items() if count]
                if passed:
                    result = "pass"
                elif bad:
                    result = "FAIL, unknown: " + ", ".join(bad)
                else:
                    result = "FAIL, " + (errors[0] if errors else f"no verdict, see {work / 'sim.log'}")
                print(f"reset-x {level} {view}: {len(unknown)} control outputs, {result}, {seconds:.1f} s")
                status |= not passed
        except CannotRun as reason:
            print(f"reset-x {level}: FAIL, cannot run: {reason}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
