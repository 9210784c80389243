#!/usr/bin/env python3
"""Landing gate on the last layout of each level"""
import argparse
import re
import sys
import tempfile
from pathlib import Path

ITEMS = ("constraints", "macros", "supplies", "routing", "router_drc", "setup", "hold")

# SDC lines that matched nothing, as the timer reports them
UNMATCHED = re.compile(r"WARNING STA-\d+\]?.*(not found|matched no|no objects|no pins|no ports|no clocks)", re.I)


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise ValueError(f"{path}: unparsed line: {line!r}")
        figures[fields[0]] = float(fields[1])
    return figures


WARNING = re.compile(r"^Warning: There (?:is|are) (\d+) (.*)$")


def check_setup_faults(log):
    """Lines of the timer's setup check that count, unread input ports aside"""
    text = log.read_text().splitlines()
    try:
        begin = text.index("summary: check_setup begin")
        end = text.index("summary: check_setup end")
    except ValueError:
        raise ValueError(f"{log}: no check_setup section")
    inputs = {line.split(None, 2)[2] for line in text if line.startswith("summary: input ")}
    faults = []
    kind = None
    for line in text[begin + 1:end]:
        match = WARNING.match(line.strip())
        if match:
            kind = match.group(2)
            if "unconstrained endpoints" not in kind:
                faults.append(line.strip())
        elif line.startswith((" ", "\t")) and kind and line.strip():
            name = line.strip()
            if "unconstrained endpoints" in kind and name not in inputs:
                faults.append(f"unconstrained endpoint {name}")
        elif line.strip() and not line.startswith("[INFO"):
            raise ValueError(f"{log}: unparsed line in the setup check: {line!r}")
    return faults


def router_markers(report):
    if not report.exists():
        raise ValueError(f"{report}: missing")
    return sum(1 for line in report.read_text().splitlines() if line.startswith("violation type"))


def judge(level, build, pending):
    reports = build / level / "reports"
    log = build / level / "logs" / "summary.log"
    figures = read_summary(reports / "summary.txt")
    required = ("illegal_macros", "unconnected_supply_pins", "unrouted_nets")
    for key in required:
        if key not in figures:
            raise ValueError(f"{reports / 'summary.txt'}: no {key}")
    slacks = {key: value for key, value in figures.items() if key.startswith(("setup_slack_", "hold_slack_"))}
    if not any(key.startswith("setup_") for key in slacks) or not any(key.startswith("hold_") for key in slacks):
        raise ValueError(f"{reports / 'summary.txt'}: no slack figures")

    setup_lines = check_setup_faults(log)
    unmatched = [line for line in log.read_text().splitlines() if UNMATCHED.search(line)]
    faults = {
        "constraints": len(setup_lines) + len(unmatched),
        "macros": figures["illegal_macros"],
        "supplies": figures["unconnected_supply_pins"],
        "routing": figures["unrouted_nets"],
        "router_drc": router_markers(reports / "4_route_drc.rpt"),
        "setup": min(value for key, value in slacks.items() if key.startswith("setup_")),
        "hold": min(value for key, value in slacks.items() if key.startswith("hold_")),
    }
    failed = []
    for item in ITEMS:
        value = faults[item]
        bad = value < 0 if item in ("setup", "hold") else value > 0
        key = f"layout_{level}_{item}"
        state = "ok"
        if bad:
            state = "pending" if key in pending else "FAIL"
        if state == "FAIL":
            failed.append(key)
        print(f"{state:8} {key} {value:g}")
    for line in setup_lines + unmatched:
        print(f"         {line}")
    return failed


def selftest():
    with tempfile.TemporaryDirectory() as scratch:
        build = Path(scratch)
        (build / "bad" / "reports").mkdir(parents=True)
        (build / "bad" / "logs").mkdir(parents=True)
        (build / "bad" / "reports" / "summary.txt").write_text(
            "setup_slack_slow -0.120\nhold_slack_fast 0.010\nillegal_macros 0\n"
            "unconnected_supply_pins 2\nunrouted_nets 1\n")
        (build / "bad" / "reports" / "4_route_drc.rpt").write_text("violation type: Short\n")
        (build / "bad" / "logs" / "summary.log").write_text(
            "[WARNING STA-0366] port 'rpt_valid_x' not found.\n"
            "summary: check_setup begin\nWarning: There are 2 unconstrained endpoints.\n"
            "  u_core/q_reg/D\n  spare_input\nsummary: check_setup end\nsummary: input spare_input\n")
        failed = judge("bad", build, set())
        expected = {f"layout_bad_{item}" for item in ("constraints", "supplies", "routing", "router_drc", "setup")}
        if set(failed) != expected:
            print(f"selftest: caught {sorted(failed)}, expected {sorted(expected)}")
            return 1
        if judge("bad", build, expected):
            print("selftest: pending rows did not cover the items")
            return 1
    print("selftest: every planted fault was caught")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="*")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--selftest", action="store_true")
    options = parser.parse_args()
    if options.selftest:
        return selftest()
    if not options.levels:
        parser.error("no level")
    pending = pending_keys(Path(options.pending))
    failed = []
    for level in options.levels:
        try:
            failed += judge(level, Path(options.build), pending)
        except (OSError, ValueError) as error:
            print(f"FAIL     layout_{level}: {error}")
            failed.append(f"layout_{level}")
    print(f"layout gate: {len(failed)} unlisted failures")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
