#!/usr/bin/env python3
# =============================================================================
# mutate.py : mutated copies of the rotator and its neighbours
# =============================================================================

import argparse
import sys

# -----------------------------------------------------------------------------
# Changes
# -----------------------------------------------------------------------------

UPPER_HOLD = "    end else if (inverse_pass && token_valid[6] && token_index[6] != 8'd0) begin\n"
BAND_LOAD = "      band_low_q  <= band_low;\n"
EXPONENT_ANCHOR = ("  always_ff @(posedge clk or negedge rst_n) begin\n"
                   "    if (!rst_n) begin\n"
                   "      exponent <= 6'd0;\n")

# The two survivors are the sign-off draw's. The others are bad inputs for
# the self-tests of the checks on the driving logic.
CHANGES = {
    "upper_hold": ("dcc_rotator", [
        (UPPER_HOLD, "    end else if (1'b1 && token_index[6] != 8'd0) begin\n"),
    ]),
    "band_low": ("dcc_rotator", [
        (BAND_LOAD, ""),
        (EXPONENT_ANCHOR, "  always_ff @(posedge clk) begin\n    if (!launch) begin\n"
                          "      band_low_q <= band_low;\n    end\n  end\n\n" + EXPONENT_ANCHOR),
    ]),
    "band_on_start": ("dcc_sequencer", [
        ("    end else if (recursion_start || enable_start) begin\n",
         "    end else if (recursion_start || enable_start || rotator_start) begin\n"),
    ]),
    "inverse_first": ("dcc_sequencer", [
        ("              rotator_start   <= 1'b1;\n              rotator_command <= COMMAND_SPLIT;\n",
         "              rotator_start   <= 1'b1;\n              rotator_command <= COMMAND_INVERSE_SPLIT;\n"),
    ]),
    "residual_idle": ("dcc_correlator", [
        ("          end else if (angle_high_valid) begin\n",
         "          end else if (angle_high_valid || !busy) begin\n"),
    ]),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(CHANGES))
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--rename", action="store_true")
    arguments = parser.parse_args()

    module, edits = CHANGES[arguments.mutant]
    text = open(arguments.source).read()

    for before, after in edits:
        if text.count(before) != 1:
            sys.exit(f"mutate: the text to change is not found once in {arguments.source}")
        text = text.replace(before, after)

    # The miter holds both copies, so a mutated rotator gets its own name.
    if arguments.rename:
        header = f"module {module} ("
        if text.count(header) != 1:
            sys.exit(f"mutate: no module {module} in {arguments.source}")
        text = text.replace(header, f"module {module}_mutant (")

    with open(arguments.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
