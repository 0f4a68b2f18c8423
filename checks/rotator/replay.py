#!/usr/bin/env python3
# =============================================================================
# replay.py : input sequence of a trace, as assumptions for the miter
# =============================================================================

import argparse

INPUTS = ["rst_n", "start", "command", "first", "offset", "band_low", "band_high",
          "fft_exponent", "fft_max", "delay", "phase_track", "phase_predicted",
          "average_shift_pa", "average_max", "residual_done", "fft0_rd_data",
          "fft1_rd_data", "table_rdata", "avg_re_rd_data", "avg_im_rd_data"]


def read_trace(path, top):
    codes = {}
    scopes = []
    changes = []
    time = 0
    values = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var" and scopes == [top] and words[4] in INPUTS:
            codes[words[3]] = words[4]
        elif words[0].startswith("#"):
            changes.append((time, dict(values)))
            time = int(words[0][1:])
        elif words[0].startswith("b") and len(words) == 2:
            if words[1] in codes:
                values[codes[words[1]]] = int(words[0][1:].replace("x", "0"), 2)
        elif words[0][0] in "01xz" and len(words) == 1:
            if words[0][1:] in codes:
                values[codes[words[0][1:]]] = int(words[0][0] == "1")
    changes.append((time, dict(values)))
    return changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace")
    parser.add_argument("output")
    parser.add_argument("--top", default="rotator_difference")
    parser.add_argument("--period", type=int, default=10)
    arguments = parser.parse_args()

    changes = read_trace(arguments.trace, arguments.top)
    end = changes[-1][0]
    steps = []
    for step in range(end // arguments.period + 1):
        moment = step * arguments.period
        state = {}
        for time, values in changes:
            if time <= moment:
                state = values
        steps.append(state)

    # Every step of the trace is pinned, and after it the rotator runs on
    # out of reset with start low and zero data.
    lines = [f"localparam int REPLAY_STEPS = {len(steps)};", "", "always_comb begin",
             "  case (replay_step)"]
    for step, state in enumerate(steps):
        terms = " && ".join(f"{name} == {state.get(name, 0)}" for name in INPUTS)
        lines.append(f"    {step}: assume ({terms});")
    rest = " && ".join(f"{name} == {1 if name == 'rst_n' else 0}" for name in INPUTS)
    lines += [f"    default: assume ({rest});", "  endcase", "end", ""]
    open(arguments.output, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
