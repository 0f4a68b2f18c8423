# =============================================================================
# handoff_clocks.py : insertion delay table and port reference pins
# =============================================================================

import argparse
import os
import sys


def fail(reason):
    print(f"handoff_clocks: FAIL ({reason})")
    sys.exit(1)


def read_pins(path):
    arrivals = {}
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 3:
                fail(f"{path}: cannot read '{line.strip()}'")
            clock, pin, time = fields
            arrivals.setdefault(clock, {})[pin] = float(time)
    if not arrivals:
        fail(f"{path} is empty")
    return arrivals


def read_summary(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as lines:
        rows = [line.split() for line in lines]
    if len(rows) < 2 or rows[0][:2] != ["Corner", "Clock"]:
        fail(f"{path} has no table")
    for row in rows[1:]:
        if len(row) != 7:
            fail(f"{path}: cannot read '{' '.join(row)}'")
    return rows[1:]


# The reference pin of a clock is the register clock pin whose largest
# distance from the mean, over all corners, is the smallest.
def reference_pin(clock, corners):
    sets = [corner.get(clock) for corner in corners]
    if any(not pins for pins in sets):
        fail(f"{clock} is missing at a corner")
    common = set(sets[0]).intersection(*sets[1:])
    if not common:
        fail(f"{clock} has no register at every corner")
    means = [sum(pins.values()) / len(pins) for pins in sets]
    return min(sorted(common), key=lambda pin: max(abs(pins[pin] - mean) for pins, mean in zip(sets, means)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--references", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    corners = [read_pins(os.path.join(args.work, f"clock_pins_{corner}.txt")) for corner in args.corners]
    clocks = sorted(corners[0])
    with open(args.references, "w") as handle:
        for clock in clocks:
            handle.write(f"{clock} {reference_pin(clock, corners)}\n")

    rows = []
    for corner in args.corners:
        rows += read_summary(os.path.join(args.work, f"clocks_{corner}.txt"))
    header = ["Clock", "Corner", "Sinks", "Min (ns)", "Mean (ns)", "Max (ns)", "Late mean (ns)"]
    cells = [[row[1], row[0]] + row[2:] for row in sorted(rows, key=lambda row: (row[1], args.corners.index(row[0])))]
    widths = [max(len(line[index]) for line in [header] + cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    table += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in cells]
    table.append(rule)
    with open(args.table, "w") as handle:
        handle.write("\n".join(table) + "\n")
    print("\n".join(table))


if __name__ == "__main__":
    main()
