#!/usr/bin/env python3
"""Write a build copy of the RTL with the ANTENNA_MASK applied one cycle early or late."""

import argparse
import pathlib
import sys

# name: file, then pairs of text in the RTL and its replacement
FAULTS = {
    # The links see the written value already in the cycle in which the
    # register file performs the write.
    "early": ("rtl/prd_regs.sv", [
        ("      antenna_mask <= '0;\n", "      mask_register <= '0;\n"),
        ("          ANTENNA_MASK: antenna_mask <= access_write_data[3:0];\n",
         "          ANTENNA_MASK: mask_register <= access_write_data[3:0];\n"),
        ("  logic write_accepted;\n",
         "  logic write_accepted;\n"
         "  logic [3:0] mask_register;\n\n"
         "  assign antenna_mask = (write_accepted && !slot_access && access_address == ANTENNA_MASK)\n"
         "                        ? access_write_data[3:0] : mask_register;\n"),
    ]),
    # The link registers the mask once more and zeroes with the late copy.
    "late": ("rtl/prd_link.sv", [
        ("  always_ff @(posedge clk) begin\n"
         "    link_data <= (tag_match && !mask) ? port_data : '0;\n"
         "  end\n",
         "  logic mask_late;\n\n"
         "  always_ff @(posedge clk) begin\n"
         "    mask_late <= mask;\n"
         "    link_data <= (tag_match && !mask_late) ? port_data : '0;\n"
         "  end\n"),
    ]),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("output", help="folder of the copied RTL file")
    arguments = parser.parse_args()

    path, edits = FAULTS[arguments.fault]
    text = pathlib.Path(path).read_text()
    for original, planted in edits:
        if text.count(original) != 1:
            sys.exit(f"{arguments.fault}: text found {text.count(original)} times in {path}: {original.strip()}")
        text = text.replace(original, planted)
    output = pathlib.Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / pathlib.Path(path).name).write_text(text)
    print(f"{arguments.fault}: {output / pathlib.Path(path).name}")


if __name__ == "__main__":
    main()
