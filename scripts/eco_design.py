#!/usr/bin/env python3
"""Design description of a patched release: the top's own, with its sources in the patched copy."""

import argparse
import json
import re
import sys
from pathlib import Path

# folders that the release patch covers and make copies
COPIED = ("rtl/", "tb/", "model/", "tests/")


def moved(path, root):
    return f"{root}/{path}" if path.startswith(COPIED) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description of the release build")
    parser.add_argument("--root", required=True, help="folder holding the patched copy")
    parser.add_argument("--out", required=True, help="design description to write")
    parser.add_argument("--revision", required=True, help="REVISION value that the release reads, in hex")
    arguments = parser.parse_args()
    root = arguments.root.rstrip("/")

    with open(arguments.design) as source:
        design = json.load(source)
    bench = design["bench"]

    design["files"] = [moved(path, root) for path in design["files"]]
    design["inc"] = [moved(path, root) for path in design["inc"]]
    design["model"] = moved(design["model"], root)
    bench["files"] = [moved(path, root) for path in bench["files"]]
    bench["inc"] = [moved(path, root) for path in bench["inc"]]
    bench["data"] = [moved(path, root) for path in bench["data"]]

    # The bench reads tests/cases unless +cases names another folder, and
    # the release's own cases are locked, so every run is pointed at the copy.
    cases = f"{root}/tests/cases"
    if cases not in bench["data"]:
        print(f"eco_design: {cases} is not among the bench's data folders", file=sys.stderr)
        return 1
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]

    # the bench's expected REVISION
    revision = f"+revision={int(arguments.revision, 16):08x}"
    expected = [entry for entry in bench["plusargs"] if "+revision=" in entry]
    if not expected:
        print("eco_design: no bench run gives +revision", file=sys.stderr)
        return 1
    bench["plusargs"] = [re.sub(r"\+revision=\S+", revision, entry) for entry in bench["plusargs"]]

    listed = design["files"] + bench["files"] + bench["data"] + [design["model"]]
    missing = [path for path in listed if path.startswith(root + "/") and not Path(path).exists()]
    if missing:
        print(f"eco_design: not in the patched copy: {', '.join(missing)}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")
    print(f"eco_design: wrote {arguments.out} ({len(design['files'])} RTL files, {len(bench['plusargs'])} runs)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
