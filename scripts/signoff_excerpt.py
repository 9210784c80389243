#!/usr/bin/env python3
"""Excerpt of a sign-off run for runs/reports: its log and selected figures.

Absolute paths into the build folder are written relative to the project,
and each line so changed is marked."""

import argparse
import json
import os
import re
import sys

FIGURES = ["setup_slack_ns", "hold_slack_ns", "power_mw", "ir_drop_pct", "lines_percent", "branches_percent",
           "mutants_percent", "control_mutants_percent", "utilisation_pct", "drc_violations", "clock_latency_ns",
           "clock_skew_ns", "port_skew_ns", "rtl_simulation_s", "synth_cells", "registers", "all_levels_cells"]
MARK = "  [path relative to the project]"


def relative(line, build):
    """The line with absolute build paths made relative, and whether it changed."""
    changed = False
    for prefix in build:
        if prefix in line:
            line = line.replace(prefix, "build/")
            changed = True
    return line, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("report")
    parser.add_argument("--header", action="append", default=[], help="a line of the heading")
    parser.add_argument("--build", action="append", default=[], help="absolute path of the build folder")
    arguments = parser.parse_args()

    build = [os.path.join(os.path.realpath(path), "") for path in arguments.build]
    lines = open(arguments.log).read().splitlines()
    if not any(line.startswith("SIGNOFF ") for line in lines):
        sys.exit(f"signoff_excerpt: no verdict in {arguments.log}")
    report = json.load(open(arguments.report))
    figures = report.get("figures", {})

    out = list(arguments.header) + [""]
    for line in lines:
        if line.startswith("signoff ") and " logs in " in line:
            continue
        line, changed = relative(line, build)
        out.append(line + (MARK if changed else ""))
    out += ["", "selected figures from report.json"]
    for name in FIGURES:
        if name in figures:
            value = figures[name]
            out.append(f"{name} {value:.4f}".rstrip("0").rstrip(".") if isinstance(value, float) else f"{name} {value}")
    leftover = [line for line in out if re.search(r"(^|\s)/(var|work|tmp)/", line)]
    if leftover:
        sys.exit(f"signoff_excerpt: an absolute path is left: {leftover[0]}")
    print("\n".join(out))


if __name__ == "__main__":
    main()
