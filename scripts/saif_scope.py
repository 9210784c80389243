#!/usr/bin/env python3
"""Keeps one top instance of a SAIF file, since the timer reads a single one."""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = Path(args.saif)
    if not source.is_file() or source.stat().st_size == 0:
        print(f"saif_scope: FAIL: no {source}")
        return 1
    kept = []
    depth = 0
    keeping = True
    found = False
    with source.open() as saif:
        for line in saif:
            stripped = line.strip()
            if depth == 1 and stripped.startswith("(INSTANCE "):
                keeping = stripped.split()[1] == args.top
                found = found or keeping
            if keeping:
                kept.append(line)
            depth += line.count("(") - line.count(")") - line.count("\\(") + line.count("\\)")
            if depth == 1 and not keeping:
                keeping = True
    if not found:
        print(f"saif_scope: FAIL: no instance {args.top} in {source}")
        return 1
    Path(args.out).write_text("".join(kept))
    return 0


if __name__ == "__main__":
    sys.exit(main())
