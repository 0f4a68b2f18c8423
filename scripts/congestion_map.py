#!/usr/bin/env python3
# =============================================================================
# congestion_map.py : overflow of a global route as a text map
# =============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="congestion report of the global route")
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--cell", type=float, default=100.0, help="map cell size in um")
args = parser.parse_args()

try:
    text = open(args.report).read()
except OSError as error:
    sys.exit(f"congestion_map: FAIL ({error})")

entries = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
violations = text.count("violation type:")
if violations != len(entries):
    sys.exit(f"congestion_map: FAIL ({violations} violations, {len(entries)} read)")

columns = int(args.die[0] // args.cell) + 1
rows = int(args.die[1] // args.cell) + 1
grid = [[0] * columns for _ in range(rows)]
for overflow, x0, y0, x1, y1 in entries:
    x = (float(x0) + float(x1)) / 2
    y = (float(y0) + float(y1)) / 2
    grid[int(y // args.cell)][int(x // args.cell)] += int(overflow)

# North at the top, one character per cell: '.' none, digits up to 9, '#' more
print(f"Overflow in tracks per {args.cell:g} um cell, {sum(int(e[0]) for e in entries)} "
      f"tracks on {len(entries)} edges, north at the top")
for row in reversed(grid):
    print("".join("." if value == 0 else str(value) if value < 10 else "#" for value in row))
