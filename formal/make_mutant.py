#!/usr/bin/env python3
"""Mutated copies of RTL files for the formal runs: make_mutant.py NAME OUT_DIR"""

import pathlib
import sys

# A read stream mutant is the module mfe_read_stream_mutant, whose MUTANT
# parameter switches the change on. Every edit must match exactly once, so
# that a changed RTL file stops the run here.
STREAM_HEADER = (
    "module mfe_read_stream #(\n"
    "  parameter logic PARITY = 1'b0\n"
    ")",
    "module mfe_read_stream_mutant #(\n"
    "  parameter logic PARITY = 1'b0,\n"
    "  parameter logic MUTANT = 1'b0\n"
    ")",
)

EARLY_SET = "      early <= (phase == PARITY);\n"
EARLY_CONDITION = "    if (start) begin\n      early <= (phase == PARITY);\n"


MUTANTS = {
    # sign-off mutant 15: 'phase == PARITY' stuck at 1 in stream 14
    "m15": {
        "rtl/mfe_read_stream.sv": [
            STREAM_HEADER,
            (EARLY_SET, "      early <= MUTANT ? 1'b1 : (phase == PARITY);\n"),
        ],
    },
    # sign-off mutant 102: the condition of the early load stuck at 1 in stream 15
    "m102": {
        "rtl/mfe_read_stream.sv": [
            STREAM_HEADER,
            (EARLY_CONDITION,
             "    if (start || MUTANT) begin\n      early <= (phase == PARITY);\n"),
        ],
    },
    # bad input: 'phase == PARITY' stuck at 0 in stream 14, which the outputs show
    "early_low": {
        "rtl/mfe_read_stream.sv": [
            STREAM_HEADER,
            (EARLY_SET, "      early <= MUTANT ? 1'b0 : (phase == PARITY);\n"),
        ],
    },
    # bad input: the crossbar load a cycle early, before beat 0 is loaded
    "load_early": {
        "rtl/mfe_allocator.sv": [
            ("output_start[o] <= (output_count[o] == 4'd13);",
             "output_start[o] <= (output_count[o] == 4'd14);"),
        ],
    },
    # sign-off mutant 31: the push of a pop-and-push at seven entries written
    # to entry 7 in place of entry 6 (bit 0 of that write's address inverted)
    "m31": {
        "rtl/mfe_header_fifo.sv": [
            ("        if (push && count == COUNT_WIDTH'(entry + 1)) begin\n"
             "          entries[entry] <= push_data;\n",
             "        if (push && count == COUNT_WIDTH'(entry + 1)) begin\n"
             "          entries[entry == 6 ? 7 : entry] <= push_data;\n"),
        ],
    },
    # bad input: a pending-header FIFO one entry short
    "fifo_depth7": {
        "rtl/mfe_link_rx.sv": [
            ("    .DEPTH (8),\n", "    .DEPTH (7),\n"),
        ],
    },
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: make_mutant.py {{{','.join(MUTANTS)}}} OUT_DIR")
    name, out_dir = sys.argv[1], pathlib.Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)

    for source, edits in MUTANTS[name].items():
        text = pathlib.Path(source).read_text()
        for old, new in edits:
            found = text.count(old)
            if found != 1:
                sys.exit(f"make_mutant.py: {source}: {found} matches for {old!r}")
            text = text.replace(old, new)
        target = out_dir / pathlib.Path(source).name
        target.write_text(f"// Made by formal/make_mutant.py {name} from {source}\n" + text)
        print(f"make_mutant.py: {target}")


if __name__ == "__main__":
    main()
