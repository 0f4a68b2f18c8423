# =============================================================================
# handoff_spares.py : free and used spare sets of a routed DEF
# =============================================================================

import argparse
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_(tie|inv|nand2|nor2|mux2|flop)$")
TIED_INPUTS = {"inv": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"], "mux2": ["A0", "A1", "S"], "flop": ["D"]}
GATE_OUTPUT = {"inv": "Y", "nand2": "Y", "nor2": "Y", "mux2": "X"}
FUNCTIONS = ["inv", "nand2", "nor2", "mux2", "flop"]
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(reason):
    print(f"handoff_spares: FAIL ({reason})")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        try:
            lines = open(path)
        except OSError:
            fail(f"no LEF {path}")
        for line in lines:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                sizes[macro] = (float(fields[1]), float(fields[3].rstrip(";")))
    return sizes


def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    statement = []
    try:
        lines = open(path)
    except OSError:
        fail(f"no DEF {path}")
    for line in lines:
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "components":
            match = COMPONENT.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components[plain(name)] = (master, int(x), int(y), orient)
            continue
        if not statement and not line.lstrip().startswith("-"):
            continue
        statement.append(line)
        if line.rstrip().endswith(";"):
            text = " ".join(statement)
            statement = []
            head = text.split("+", 1)[0]
            fields = head.split()
            net = plain(fields[1])
            nets[net] = [(plain(inst), pin) for inst, pin in CONNECTION.findall(head)]
    if units is None or not components or not nets:
        fail(f"cannot read {path}")
    return units, components, nets


def centre(component, sizes, units):
    master, x, y, orient = component
    if master not in sizes:
        fail(f"no LEF size of {master}")
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x / units + width / 2, y / units + height / 2)


# Named places of the floorplan, from the macro rows: the central channel
# between the rows, and each row's gaps, end strips and outer strip.
def place_of(point, macros):
    x, y = point
    north = sorted((box for box in macros.values() if box[1] > macros_middle(macros)), key=lambda box: box[0])
    south = sorted((box for box in macros.values() if box[1] <= macros_middle(macros)), key=lambda box: box[0])
    if max(box[3] for box in south) <= y <= min(box[1] for box in north):
        return "central channel"
    row, label = (north, "north") if y > min(box[1] for box in north) else (south, "south")
    if label == "north" and y > max(box[3] for box in north):
        return "north outer strip"
    if label == "south" and y < min(box[1] for box in south):
        return "south outer strip"
    if x < row[0][0]:
        return f"{label} west end strip"
    if x > row[-1][2]:
        return f"{label} east end strip"
    for left, right in zip(row, row[1:]):
        if left[2] <= x <= right[0]:
            return f"gap {left[4]}-{right[4]}"
    for box in row:
        if box[0] <= x <= box[2]:
            if label == "north" and y < box[1]:
                return f"under {box[4]}"
            if label == "south" and y > box[3]:
                return f"above {box[4]}"
            return f"beside {box[4]}"
    return f"{label} row"


def macros_middle(macros):
    return sum((box[1] + box[3]) / 2 for box in macros.values()) / len(macros)


def spare_rows(def_file, sizes):
    units, components, nets = read_def(def_file)

    macros = {}
    for name, component in components.items():
        if component[0].startswith("sky130_sram_"):
            left = component[1] / units
            bottom = component[2] / units
            cx, cy = centre(component, sizes, units)
            macros[name] = (left, bottom, 2 * cx - left, 2 * cy - bottom,
                            name.split(".")[0].replace("u_", "").replace("_ram", ""))
    if not macros:
        fail(f"{def_file} has no SRAM")

    # Spare sets
    sets = {}
    for name in components:
        match = SPARE.match(name)
        if match:
            sets.setdefault(int(match.group(1)), {})[match.group(2)] = name
    if not sets:
        fail(f"{def_file} has no spare set")
    for number, cells in sets.items():
        absent = set(FUNCTIONS + ["tie"]) - set(cells)
        if absent:
            fail(f"spare set {number} lacks {', '.join(sorted(absent))}")

    pins = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pins[(inst, pin)] = net

    rows = []
    for number in sorted(sets):
        cells = sets[number]
        tie_net = pins.get((cells["tie"], "LO"))
        free = []
        for function in FUNCTIONS:
            inst = cells[function]
            tied = all(pins.get((inst, pin)) == tie_net for pin in TIED_INPUTS[function])
            loaded = False
            if function in GATE_OUTPUT:
                net = pins.get((inst, GATE_OUTPUT[function]))
                loaded = net is not None and len(nets[net]) > 1
            if tied and not loaded and tie_net is not None:
                free.append(function)
        points = [centre(components[cells[function]], sizes, units) for function in FUNCTIONS]
        point = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        rows.append({"set": number, "point": point, "free": free,
                     "state": "free" if len(free) == len(FUNCTIONS) else "used",
                     "place": place_of(point, macros)})
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--respin-def", help="revision B's DEF, whose used sets are marked on this one")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    rows = spare_rows(args.def_file, sizes)

    # Sets that revision B takes
    taken = []
    if args.respin_def:
        respin = {row["set"]: row for row in spare_rows(args.respin_def, sizes)}
        if sorted(respin) != [row["set"] for row in rows]:
            fail(f"{args.respin_def} has other spare sets than {args.def_file}")
        for row in rows:
            if row["state"] == "free" and respin[row["set"]]["state"] == "used":
                row["state"] = "taken by revision B"
                taken.append(row)

    used = [row for row in rows if row["state"] == "used"]
    free = [row for row in rows if row["state"] == "free"]
    lines = [f"Spare sets of {args.def_file}",
             f"{len(rows)} sets, {len(free)} free, {len(used)} used"
             + (f", {len(taken)} taken by revision B" if args.respin_def else ""), ""]
    if args.respin_def:
        lines.append(f"Sets taken by revision B ({args.respin_def}): "
                     f"{', '.join(str(row['set']) for row in taken) or 'none'}")
        lines.append("")
    lines.append(f"{'Set':>5} {'x (um)':>9} {'y (um)':>9}  {'State':<24} {'Free cells':<28} Place")
    for row in rows:
        lines.append(f"{row['set']:>5} {row['point'][0]:9.1f} {row['point'][1]:9.1f}  {row['state']:<24} "
                     f"{' '.join(row['free']) or '-':<28} {row['place']}")
    lines.append("")
    lines.append(f"{'Place':<32} {'Free':>5} {'Taken':>6} {'Used':>5}")
    for place in sorted({row["place"] for row in rows}):
        counts = [sum(1 for row in rows if row["place"] == place and row["state"].startswith(state))
                  for state in ("free", "taken", "used")]
        lines.append(f"{place:<32} {counts[0]:>5} {counts[1]:>6} {counts[2]:>5}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:5]))


if __name__ == "__main__":
    main()
