# =============================================================================
# handoff_pins.py : pins by side and supply straps of a DEF
# =============================================================================

import argparse
import re
import sys

RECT = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
POINT = re.compile(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
SIDES = ["north", "east", "south", "west"]
CLUSTER_GAP = 50.0


def fail(reason):
    print(f"handoff_pins: FAIL ({reason})")
    sys.exit(1)


def read_pins(path):
    units = die = None
    pins = []
    statement = []
    inside = False
    try:
        lines = open(path)
    except OSError:
        fail(f"no DEF {path}")
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("PINS "):
            inside = True
        elif line.startswith("END PINS"):
            break
        elif inside:
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                name = text.split()[1]
                point = POINT.search(text)
                if not point or point.group(3) != "N":
                    fail(f"pin {name} has no upright placement")
                x, y = int(point.group(1)), int(point.group(2))
                rects = [(layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1))
                         for layer, x0, y0, x1, y1 in RECT.findall(text)]
                if not rects:
                    fail(f"pin {name} has no shape")
                pins.append({"name": name.replace("\\", ""), "special": "+ SPECIAL" in text, "rects": rects})
    if units is None or die is None or not pins:
        fail(f"cannot read the pins of {path}")
    return units, die, pins


def side_of(rect, die):
    _, x0, y0, x1, y1 = rect
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    side = min(distances, key=distances.get)
    if distances[side] != 0:
        fail(f"a pin shape at ({x0}, {y0}) does not touch the die edge")
    return side


def compact(names):
    buses = {}
    singles = []
    for name in names:
        bit = BIT.match(name)
        if bit:
            buses.setdefault(bit.group(1), []).append(int(bit.group(2)))
        else:
            singles.append(name)
    parts = []
    for base, indices in sorted(buses.items()):
        indices.sort()
        runs = []
        for index in indices:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        parts += [f"{base}[{high}:{low}]" if high != low else f"{base}[{low}]" for low, high in reversed(runs)]
    return parts + sorted(singles)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    lines = [f"Pins of {args.def_file}",
             f"Die {die[2] / units:.2f} x {die[3] / units:.2f} um", "",
             f"{'Side':<6} {'Layer':<6} {'Pins':>5} {'From (um)':>10} {'To (um)':>10}  Ports"]

    groups = {}
    for pin in pins:
        if pin["special"]:
            continue
        if len(pin["rects"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['rects'])} shapes")
        rect = pin["rects"][0]
        side = side_of(rect, die)
        along = (rect[1] + rect[3]) / 2 if side in ("north", "south") else (rect[2] + rect[4]) / 2
        groups.setdefault((side, rect[0]), []).append((along / units, pin["name"]))
    # Pins more than CLUSTER_GAP apart along an edge are listed as separate groups.
    for side in SIDES:
        for (group_side, layer), members in sorted(groups.items()):
            if group_side != side:
                continue
            members.sort()
            clusters = [[members[0]]]
            for member in members[1:]:
                if member[0] - clusters[-1][-1][0] > CLUSTER_GAP:
                    clusters.append([])
                clusters[-1].append(member)
            for cluster in clusters:
                ports = ", ".join(compact([name for _, name in cluster]))
                lines.append(f"{side:<6} {layer:<6} {len(cluster):>5} {cluster[0][0]:10.2f} {cluster[-1][0]:10.2f}  {ports}")
    lines.append("")
    lines.append("x is given along the north and south edges, y along the east and west edges.")
    lines.append("")

    lines.append(f"{'Supply':<6} {'Layer':<6} {'Straps':>6} {'Width (um)':>10} {'First y':>9} {'Last y':>9} "
                 f"{'Pitch (um)':>10}  Direction")
    supplies = [pin for pin in pins if pin["special"]]
    if not supplies:
        fail("the DEF has no supply pin")
    for pin in sorted(supplies, key=lambda pin: pin["name"]):
        layers = sorted({rect[0] for rect in pin["rects"]})
        for layer in layers:
            # The short pieces at the die edges lie on the straps themselves.
            rects = [rect for rect in pin["rects"] if rect[0] == layer]
            rows = sorted({(rect[2], rect[4]) for rect in rects if rect[3] - rect[1] > 10 * (rect[4] - rect[2])})
            if not rows:
                fail(f"{pin['name']} has no strap on {layer}")
            upright = [rect for rect in rects if rect[4] - rect[2] > 10 * (rect[3] - rect[1])]
            if upright:
                fail(f"{pin['name']} has {len(upright)} north-south shapes on {layer}")
            centres = [(low + high) / 2 / units for low, high in rows]
            widths = sorted({(high - low) / units for low, high in rows})
            pitches = sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})
            lines.append(f"{pin['name']:<6} {layer:<6} {len(rows):>6} {'/'.join(f'{w:g}' for w in widths):>10} "
                         f"{centres[0]:9.2f} {centres[-1]:9.2f} {'/'.join(f'{p:g}' for p in pitches):>10}  east-west")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
