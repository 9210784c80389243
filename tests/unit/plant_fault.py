#!/usr/bin/env python3
"""Write a build copy of one RTL file with a planted fault, for the fault runs of the power unit tests."""

import argparse
import pathlib
import sys

# name: file, text in the RTL, text of the fault
FAULTS = {
    # lane ownership from the previous burst's flush set
    "owner_early": ("rtl/prd_ant_input.sv", "assign block_owned = current_flush;",
                    "assign block_owned = burst_flush;"),
    # lane ownership from the next burst's action as soon as its first sample arrives
    "owner_next": ("rtl/prd_ant_input.sv", "assign block_owned = current_flush;",
                   "assign block_owned = decoded_flush;"),
    # block 0 computed in every burst, which changes no flushed sum
    "owner_extra": ("rtl/prd_ant_input.sv", "assign block_owned = current_flush;",
                    "assign block_owned = current_flush | 4'b0001;"),
    "phase_hold": ("rtl/prd_lane.sv", "(mac_owned),", "(mac_owned && mac_tone != '0),"),
    "twiddle_late": ("rtl/prd_lane.sv", "(twiddle_owned),", "(product_owned),"),
    "term_early": ("rtl/prd_lane.sv", "(product_owned),", "(twiddle_owned),"),
    "sum_stage": ("rtl/prd_lane.sv", "accumulate_valid && accumulate_owned &&",
                  "accumulate_valid && product_owned &&"),
    "tone_stage": ("rtl/prd_ant_input.sv", "accumulate_tone <= product_tone;",
                   "accumulate_tone <= twiddle_tone;"),
    # read data gate shut for reads of odd addresses in bank 0
    "bank_group": ("rtl/prd_ant.sv", "tone_read_issued <= |(tone_select & ~tone_write);",
                   "tone_read_issued <= |(tone_select & ~tone_write) & !tone_address[0][0];"),
    "bank_data": ("rtl/kit/ihp/prd_sram_1p512x32.sv", "read_data <= macro_dout;",
                  "read_data <= {macro_dout[31:1], 1'b0};"),
    "flush_block": ("rtl/prd_flush.sv", "(step[1:0] == 2'd1) & burst_flush[block];",
                    "(step[1:0] == 2'd1) & burst_flush[step[3:2]];"),
    # gate closed by the first batch's last word while the next batch is in flight
    "gate_first_batch": ("rtl/prd_combine.sv", "pipe_open <= record_issue != record_back;",
                         "pipe_open <= rd_req ? 1'b1 : (word_valid && word_last) ? 1'b0 : pipe_open;"),
    # gate instance enabled by a term that shuts it while a beat is on the read bus
    "gate_enable_beat": ("rtl/prd_combine.sv", ".enable      (pipe_open),", ".enable      (pipe_open && !rd_valid[0]),"),
    "gate_never_closes": ("rtl/prd_combine.sv", "pipe_open <= record_issue != record_back;",
                          "pipe_open <= 1'b1;"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("output", help="folder of the faulty copy")
    parser.add_argument("--source", action="store_true", help="print the RTL file that the fault replaces")
    arguments = parser.parse_args()

    path, original, planted = FAULTS[arguments.fault]
    if arguments.source:
        print(path)
        return
    text = pathlib.Path(path).read_text()
    if text.count(original) != 1:
        sys.exit(f"{arguments.fault}: '{original}' found {text.count(original)} times in {path}")
    output = pathlib.Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / pathlib.Path(path).name).write_text(text.replace(original, planted))


if __name__ == "__main__":
    main()
