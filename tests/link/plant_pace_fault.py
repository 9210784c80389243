#!/usr/bin/env python3
"""Write a build copy of the link with its pace check or its pacing broken."""

import argparse
import pathlib
import sys

LINK = "rtl/prd_link.sv"

# name: pairs of text in the link and its replacement
FAULTS = {
    # The pace check looks back across a core reset, as before its mend.
    "lookback": [
        ("cycles_since_reset >= PACE_W'(gap) |-> ", "$past(rst_n) |-> "),
    ],
    # Correlated samples are taken CYCLES_PER_SAMPLE - 2 cycles apart.
    "pacing": [
        ("pace_next = PACE_W'(CPS - 2);", "pace_next = PACE_W'(CPS - 4);"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("output", help="folder of the copied link")
    arguments = parser.parse_args()

    text = pathlib.Path(LINK).read_text()
    for original, planted in FAULTS[arguments.fault]:
        if text.count(original) != 1:
            sys.exit(f"{arguments.fault}: text found {text.count(original)} times in {LINK}: {original.strip()}")
        text = text.replace(original, planted)
    output = pathlib.Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / pathlib.Path(LINK).name).write_text(text)
    print(f"{arguments.fault}: {output / pathlib.Path(LINK).name}")


if __name__ == "__main__":
    main()
