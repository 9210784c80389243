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

# The same for an internal register that the run watches, by the register's
# name before any bit select.
REGISTER_FAULTS = {
    "antenna_mask": ("rtl/prd_regs.sv", "      antenna_mask <= '0;\n"),
}


def source_path(name, rtl):
    """A design file's path, moved under another rtl/ folder where one is given."""
    path = Path(name)
    if rtl and path.parts[0] == "rtl":
        return Path(rtl).joinpath(*path.parts[1:])
    return path


def rtl_files(level, rtl=None):
    with open(DESIGNS[level]) as design:
        return [source_path(name, rtl) for name in json.load(design)["files"]]


def plant_fault(source, line, name, work):
    source = Path(source)
    text = source.read_text()
    if text.count(line) != 1:
        raise CannotRun(f"{source}: the reset line of {name} is not found exactly once")
    copy = work / source.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text.replace(line, ""))
    return source, copy, name


def release_reset(netlist, instance, work):
    """Ties the reset pin of one register high in a copy of a netlist."""
    text = Path(netlist).read_text()
    pattern = re.compile(rf"(\s{re.escape(instance)} \([^;]*?\.RESET_B\()[^()]*(\))", re.S)
    opened, count = pattern.subn(r"\g<1>1'b1\2", text, count=1)
    if count != 1:
        raise CannotRun(f"{netlist}: no reset pin on {instance}")
    copy = work / Path(netlist).name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(opened)
    return copy


def write_registers(work, registers):
    """Include file of the bench with the internal registers to watch, below the design's instance."""
    header = work / "reset_registers.svh"
    header.parent.mkdir(parents=True, exist_ok=True)
    bits = ", ".join(f"dut.{name}" for name in reversed(registers))
    names = ", ".join(f'"{name}"' for name in registers)
    header.write_text(f"localparam int REGISTERS = {len(registers)};\n"
                      f"wire [REGISTERS-1:0] registers = {{{bits}}};\n"
                      f"string register_names [REGISTERS] = '{{{names}}};\n")
    return ["+define+RESET_REGISTERS", f"+incdir+{work}"]


def run(level, view, sources, arguments, work, registers=()):
    """Returns the unknown count of each control output and register, and the seconds taken."""
    file_list = work / "files.f"
    options = write_registers(work, registers) if registers else []
    write_file_list(file_list, sources + [Path(f"tests/reset/{level}_reset_tb.sv")], options)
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
    for name, count, samples in re.findall(r"^RESET register (\S+) unknown in (\d+) of (\d+) samples$", text, re.M):
        if int(samples) == 0:
            raise CannotRun(f"{level} {view}: register {name} never sampled")
        unknown[name] = int(count)
    missing = [name for name in registers if name not in unknown]
    if missing:
        raise CannotRun(f"{level} {view}: no result for register {missing[0]}, see {work / 'sim.log'}")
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
    parser.add_argument("--rtl", help="folder of the RTL in place of rtl/, such as a patched copy")
    parser.add_argument("--top-netlist", help="routed top netlist in place of build/prd_top/5_final.v")
    parser.add_argument("--rtl-register", action="append", default=[],
                        help="internal register of the RTL that must be known, as a path below the top")
    parser.add_argument("--netlist-register", action="append", default=[],
                        help="internal register output of the netlist that must be known, as INSTANCE.PIN")
    arguments = parser.parse_args()
    registers = {"rtl": arguments.rtl_register, "netlist": arguments.netlist_register}

    status = 0
    for level in arguments.levels:
        try:
            if arguments.selftest:
                work = Path(arguments.work) / level / "selftest"
                source, line, port = FAULTS[level]
                faults = [(source_path(source, arguments.rtl), line, port, [])]
                for name in registers["rtl"]:
                    base = re.split(r"[\[.]", name)[0]
                    if base not in REGISTER_FAULTS:
                        raise CannotRun(f"no reset fault known for register {name}")
                    source, line = REGISTER_FAULTS[base]
                    faults.append((source_path(source, arguments.rtl), line, name, [name]))
                for index, (source, line, name, watched) in enumerate(faults):
                    folder = work / f"rtl_{index}"
                    source, copy, name = plant_fault(source, line, name, folder)
                    sources = [copy if file == source else file for file in rtl_files(level, arguments.rtl)]
                    if copy not in sources:
                        raise CannotRun(f"{source} is not a file of the design")
                    passed, unknown, errors, seconds = run(level, "rtl", sources, arguments, folder, watched)
                    caught = not passed and unknown[name] > 0
                    print(f"reset-x selftest {level}: reset of {name} taken out of {source}, "
                          f"{'caught, unknown in ' + str(unknown[name]) + ' samples' if caught else 'MISSED'}")
                    status |= not caught
                for index, name in enumerate(registers["netlist"]):
                    folder = work / f"netlist_{index}"
                    instance = name.split(".")[0]
                    netlists = final_netlists(level, arguments.top_netlist)
                    copy = release_reset(netlists[-1], instance, folder)
                    passed, unknown, errors, seconds = run(level, "netlist", netlists[:-1] + [copy], arguments,
                                                           folder, [name])
                    caught = not passed and unknown[name] > 0
                    print(f"reset-x selftest {level}: reset pin of {instance} tied high in a copy of {netlists[-1]}, "
                          f"{'caught, unknown in ' + str(unknown[name]) + ' samples' if caught else 'MISSED'}")
                    status |= not caught
                continue

            for view in ("rtl", "netlist"):
                work = Path(arguments.work) / level / view
                if view == "rtl":
                    sources = rtl_files(level, arguments.rtl)
                else:
                    sources = final_netlists(level, arguments.top_netlist)
                watched = registers[view]
                passed, unknown, errors, seconds = run(level, view, sources, arguments, work, watched)
                bad = [port for port, count in unknown.items() if count]
                if passed:
                    result = "pass"
                elif bad:
                    result = "FAIL, unknown: " + ", ".join(bad)
                else:
                    result = "FAIL, " + (errors[0] if errors else f"no verdict, see {work / 'sim.log'}")
                counted = f"{len(CONTROLS[level])} control outputs"
                if watched:
                    counted += f" and {len(watched)} registers"
                print(f"reset-x {level} {view}: {counted}, {sum(unknown.values())} unknown samples, "
                      f"{result}, {seconds:.1f} s")
                status |= not passed
        except CannotRun as reason:
            print(f"reset-x {level}: FAIL, cannot run: {reason}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
