#!/usr/bin/env python3
# =============================================================================
# finish_gds.py : fill into the top cell, pins onto drawn metal
# =============================================================================
import argparse
import sys

import klayout.db as db

METALS = range(68, 73)
PIN, DRAWN = 16, 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    if top is None or len(layout.top_cells()) != 1:
        sys.exit(f"{args.source}: expected the one top cell {args.top}")

    # Fill from the DEF arrives as a cell of its own. Sign-off takes extra
    # shapes in the design's top cell only.
    fill = layout.cell(f"{args.top}_DEF_FILL")
    if fill is None:
        sys.exit(f"{args.source}: no fill cell {args.top}_DEF_FILL")
    for instance in list(top.each_inst()):
        if instance.cell_index == fill.cell_index():
            instance.flatten()
    fill.delete()

    # Port pins are streamed on the pin purpose only. The copy on drawn
    # metal lets the wires of the chip top join them.
    copied = 0
    for metal in METALS:
        source = layout.find_layer(metal, PIN)
        if source is None:
            continue
        target = layout.layer(metal, DRAWN)
        for shape in top.shapes(source).each():
            if shape.is_text():
                continue
            top.shapes(target).insert(shape)
            copied += 1
    if copied == 0:
        sys.exit(f"{args.source}: no pin shapes in {args.top}")

    layout.write(args.target)
    print(f"{args.target}: fill moved into {args.top}, {copied} pin shapes copied to datatype {DRAWN}")


if __name__ == "__main__":
    main()
