#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# outline.py : die and core size from cell and macro area
# -----------------------------------------------------------------------------

import argparse
import math
import re
import sys

ROW_HEIGHT = 2.72
SITE_WIDTH = 0.46


def macro_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        text = open(name).read()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def macro_instances(netlist, sizes):
    counts = dict.fromkeys(sizes, 0)
    pattern = re.compile(r"^\s*(\S+)\s+\S+\s*\(", re.M)
    for master in pattern.findall(open(netlist).read()):
        if master in counts:
            counts[master] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cell-area", type=float, required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    counts = macro_instances(args.netlist, sizes)
    if not any(counts.values()):
        sys.exit("outline.py: the netlist holds none of the macros")
    macro_area = sum(counts[m] * sizes[m][0] * sizes[m][1] for m in sizes)

    # Utilization counts standard cells over the core area outside the macros.
    core_area = macro_area + args.cell_area / args.utilization
    height = math.sqrt(core_area / args.aspect)
    width = height * args.aspect
    rows = round(height / ROW_HEIGHT)
    sites = round(width / SITE_WIDTH)
    height = rows * ROW_HEIGHT
    width = sites * SITE_WIDTH

    x0 = math.ceil(args.margin / SITE_WIDTH) * SITE_WIDTH
    y0 = math.ceil(args.margin / ROW_HEIGHT) * ROW_HEIGHT
    print(f"# {sum(counts.values())} macros, {macro_area:.0f} um2; "
          f"{args.cell_area:.0f} um2 of cells at {args.utilization:.0%}")
    print(f"export CORE_AREA = {x0:.2f} {y0:.2f} {x0 + width:.2f} {y0 + height:.2f}")
    print(f"export DIE_AREA  = 0 0 {width + 2 * x0:.2f} {height + 2 * y0:.2f}")


if __name__ == "__main__":
    main()
