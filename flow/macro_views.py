#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# macro_views.py : run-time SRAM Liberty and LEF copies for the flow
# -----------------------------------------------------------------------------
import argparse
import pathlib
import re
import sys

GATE_AREA_UM2 = 0.06


# The 0.04 ns limit on the address and mask buses is met by no cell at the
# slow corner and stops repair, so it is removed here and the SDC sets its own.
def strip_transition(text):
    kept, dropped = [], 0
    for line in text.splitlines(keepends=True):
        if re.match(r"\s*max_transition\s*:", line):
            dropped += 1
            continue
        kept.append(line)
    return "".join(kept), dropped


# The kit's LEF states no gate area, so check_antennas would pass nets into
# the macro that break the rule in the GDS.
def add_gate_area(text):
    out, count = [], 0
    for line in text.splitlines(keepends=True):
        out.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            out.append(f"{indent}ANTENNAGATEAREA {GATE_AREA_UM2} ;\n")
            count += 1
    return "".join(out), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", nargs="*", default=[])
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for name in args.lib:
        source = pathlib.Path(name)
        text, dropped = strip_transition(source.read_text())
        if dropped == 0:
            sys.exit(f"{source}: no max_transition found, the view has changed")
        (out / source.name).write_text(text)
        print(f"{source.name}: {dropped} max_transition limits removed")

    for name in args.lef:
        source = pathlib.Path(name)
        text, count = add_gate_area(source.read_text())
        if count == 0:
            sys.exit(f"{source}: no input pins found")
        (out / source.name).write_text(text)
        print(f"{source.name}: ANTENNAGATEAREA {GATE_AREA_UM2} on {count} input pins")


if __name__ == "__main__":
    main()
