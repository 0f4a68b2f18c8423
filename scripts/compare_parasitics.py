# =============================================================================
# compare_parasitics.py : net sample and flow against sign-off parasitics
# =============================================================================

import argparse
import collections
import math
import os
import re
import statistics
import sys

LONG_NETS = 40
TRUNK_NETS = 10
LEAF_NETS = 10
CLASSES = ["long", "trunk", "leaf", "sram", "hold"]

# Via masters by the layer of their cut, by the kit's via rule names.
CUTS = [("mcon", re.compile(r"^L1M1")), ("via", re.compile(r"^M1M2")), ("via2", re.compile(r"^M2M3")),
        ("via3", re.compile(r"^M3M4")), ("via4", re.compile(r"^M4M5"))]
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
REGISTER_CLOCK_PINS = {"CLK", "clk0", "clk1"}


def fail(reason):
    print(f"compare_parasitics: FAIL ({reason})")
    sys.exit(1)


def require_file(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# DEF: routed length by layer, vias, clock use
# -----------------------------------------------------------------------------

def read_def(path):
    nets = {}
    units = None
    in_nets = False
    statement = []
    with open(require_file(path)) as source:
        for line in source:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                name, net = parse_net(" ".join(statement), units)
                nets[name] = net
                statement = []
    if units is None or not nets:
        fail(f"no routed nets in {path}")
    return nets


def parse_net(text, units):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if tokens[0] != "-":
        fail(f"unreadable DEF net '{text[:60]}'")
    net = {"length": collections.Counter(), "vias": collections.Counter(),
           "clock": False, "pins": []}
    at = 2
    while at < len(tokens) and tokens[at] == "(":
        net["pins"].append((tokens[at + 1], tokens[at + 2]))
        at += 4
    layer = None
    point = None
    while at < len(tokens):
        token = tokens[at]
        if token == "USE" and tokens[at + 1] == "CLOCK":
            net["clock"] = True
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = tokens[at + 1]
            point = None
            at += 2
            continue
        if layer is not None and token == "(":
            x, y = tokens[at + 1], tokens[at + 2]
            new_x = point[0] if x == "*" else float(x)
            new_y = point[1] if y == "*" else float(y)
            if point is not None:
                net["length"][layer] += (abs(new_x - point[0]) + abs(new_y - point[1])) / units
            point = (new_x, new_y)
            at = tokens.index(")", at) + 1
            continue
        if token == "RECT":
            at = tokens.index(")", at) + 1
            continue
        if layer is not None and point is not None and token not in ("+", ";", "MASK", "TAPER", "TAPERRULE",
                                                                      "STYLE", "VIRTUAL", "SHAPE"):
            for cut, pattern in CUTS:
                if pattern.search(token):
                    net["vias"][cut] += 1
                    break
        if token in ("+", ";"):
            layer = None
        at += 1
    return plain(tokens[1]), net


# -----------------------------------------------------------------------------
# SPEF: total capacitance, resistance and Elmore delay
# -----------------------------------------------------------------------------

UNITS = {"OHM": 1.0, "KOHM": 1e3, "PF": 1.0, "FF": 1e-3}


def read_spef(path, wanted, partial=False):
    names = {}
    nets = {}
    scale = {"*R_UNIT": None, "*C_UNIT": None}
    current = None
    section = None
    with open(require_file(path)) as source:
        for line in source:
            if line.startswith("*R_UNIT") or line.startswith("*C_UNIT"):
                key, amount, unit = line.split()[:3]
                if unit not in UNITS:
                    fail(f"unknown unit '{line.strip()}' in {path}")
                scale[key] = float(amount) * UNITS[unit]
                continue
            if line.startswith("*NAME_MAP") or line.startswith("*PORTS"):
                section = line.split()[0]
                continue
            if section == "*NAME_MAP" and line.startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = plain(value.strip())
                continue
            if line.startswith("*D_NET"):
                if None in scale.values():
                    fail(f"no units ahead of the nets in {path}")
                _, name, total = line.split()[:3]
                name = plain(names.get(name, name))
                if name in wanted:
                    current = {"total": float(total) * scale["*C_UNIT"], "pins": {},
                               "caps": collections.Counter(), "resistors": []}
                    nets[name] = current
                else:
                    current = None
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
                section = line.split()[0]
                continue
            if line.startswith("*END"):
                current = None
                continue
            fields = line.split()
            if not fields:
                continue
            if section == "*CONN" and fields[0] in ("*I", "*P"):
                node = node_name(fields[1], names)
                current["pins"][node] = (fields[0], fields[2])
            elif section == "*CAP" and len(fields) in (3, 4):
                current["caps"][node_name(fields[1], names)] += float(fields[-1]) * scale["*C_UNIT"]
            elif section == "*RES" and len(fields) == 4:
                current["resistors"].append((node_name(fields[1], names), node_name(fields[2], names),
                                             float(fields[3]) * scale["*R_UNIT"]))
            else:
                fail(f"unparsed SPEF line '{line.strip()}' in {path}")
    missing = sorted(set(wanted) - set(nets))
    if missing and not partial:
        fail(f"{len(missing)} nets missing from {path}, first {missing[0]}")
    return nets


def node_name(token, names):
    head, _, tail = token.partition(":")
    head = names.get(head, head)
    return plain(f"{head}/{tail}" if tail and not tail.isdigit() else f"{head}:{tail}" if tail else head)


def driver_node(net):
    for node, (kind, direction) in net["pins"].items():
        if (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I"):
            return node
    return None


# Elmore delay of the wire alone, pin capacitance left out, in ns. A mesh is
# cut to the tree of its first search from the driver. A net whose pins are
# not all reached gets none, as the estimates' SPEF does not join the pins
# to their Steiner points.
def elmore(net):
    driver = driver_node(net)
    if driver is None:
        return {}
    neighbours = collections.defaultdict(list)
    for one, other, ohms in net["resistors"]:
        neighbours[one].append((other, ohms))
        neighbours[other].append((one, ohms))
    parent = {driver: (None, 0.0)}
    order = [driver]
    for node in order:
        for other, ohms in neighbours[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                order.append(other)
    downstream = collections.Counter()
    for node in reversed(order):
        downstream[node] += net["caps"][node]
        up, _ = parent[node]
        if up is not None:
            downstream[up] += downstream[node]
    delay = {driver: 0.0}
    for node in order[1:]:
        up, ohms = parent[node]
        delay[node] = delay[up] + ohms * downstream[node] * 1e-3
    sinks = [node for node in net["pins"] if node != driver]
    if not all(node in delay for node in sinks):
        return {node: math.nan for node in sinks}
    return {node: delay[node] for node in sinks}


def spef_figures(path, wanted, partial=False):
    figures = {}
    for name, net in read_spef(path, wanted, partial).items():
        delays = elmore(net)
        ends = {node for resistor in net["resistors"] for node in resistor[:2]}
        figures[name] = {"c_pf": net["total"],
                         "r_ohm": sum(ohms for _, _, ohms in net["resistors"]),
                         "elmore": delays,
                         "complete": set(net["pins"]) <= ends}
    return figures


# -----------------------------------------------------------------------------
# Timer tables
# -----------------------------------------------------------------------------

def read_sinks(path):
    sinks = collections.defaultdict(dict)
    with open(require_file(path)) as source:
        header = source.readline().split()
        if header != ["net", "driver", "sink", "slew_ns", "wire_ns", "hold_ns"]:
            fail(f"unexpected header in {path}")
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line '{line.strip()}' in {path}")
            net, _, sink, slew, wire, hold = fields
            sinks[plain(net)][plain(sink)] = (float(slew), float(wire), float(hold))
    return sinks


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------

def sample(arguments):
    nets = read_def(arguments.def_file)
    chosen = []
    signal = [(net["length"].total(), name) for name, net in nets.items()
              if not net["clock"] and len(net["pins"]) > 1]
    chosen += [("long", name) for _, name in sorted(signal, reverse=True)[:LONG_NETS]]
    leaves, trunks = [], []
    for name, net in nets.items():
        if not net["clock"]:
            continue
        entry = (net["length"].total(), name)
        (leaves if any(pin in REGISTER_CLOCK_PINS for _, pin in net["pins"]) else trunks).append(entry)
    chosen += [("trunk", name) for _, name in sorted(trunks, reverse=True)[:TRUNK_NETS]]
    chosen += [("leaf", name) for _, name in sorted(leaves, reverse=True)[:LEAF_NETS]]
    with open(require_file(arguments.timer_sample)) as source:
        for line in source:
            fields = line.split()
            if len(fields) != 2 or fields[0] not in CLASSES:
                fail(f"unreadable sample line '{line.strip()}'")
            chosen.append((fields[0], plain(fields[1])))
    seen = set()
    with open(arguments.out, "w") as out:
        for net_class, name in chosen:
            if name in seen:
                continue
            if name not in nets:
                fail(f"no net {name} in {arguments.def_file}")
            seen.add(name)
            out.write(f"{net_class} {name}\n")
    print(f"compare_parasitics: {len(seen)} nets written to {arguments.out}")


def read_sample(path):
    entries = []
    with open(require_file(path)) as source:
        for line in source:
            fields = line.split()
            if len(fields) != 2 or fields[0] not in CLASSES:
                fail(f"unreadable sample line '{line.strip()}'")
            entries.append((fields[0], plain(fields[1])))
    if not entries:
        fail(f"empty sample {path}")
    return entries


# A source is NAME=SLOW_SPEF,SLOW_SINKS,FAST_SPEF,FAST_SINKS. A partial
# source, such as an estimate on an earlier stage's global route, may lack
# nets, and those are counted and left out.
def read_source(text, wanted, partial=False):
    name, _, files = text.partition("=")
    paths = files.split(",")
    if len(paths) != 4:
        fail(f"source '{text}' needs four files")
    figures = {}
    for corner, spef, sinks in (("slow", paths[0], paths[1]), ("fast", paths[2], paths[3])):
        figures[corner] = (spef_figures(spef, wanted, partial), read_sinks(sinks))
    return name, figures


def net_values(figures, net, sink):
    values = {}
    for corner in ("slow", "fast"):
        spef, sinks = figures[corner]
        if net not in sinks or sink not in sinks[net]:
            fail(f"no timer figures for {net} at {sink}")
        values[f"c_{corner}"] = spef[net]["c_pf"]
        values[f"r_{corner}"] = spef[net]["r_ohm"]
        values[f"elmore_{corner}"] = spef[net]["elmore"].get(sink, math.nan)
        values[f"slew_{corner}"], values[f"wire_{corner}"], values[f"hold_{corner}"] = sinks[net][sink]
    return values


RATIOS = ["c_slow", "r_slow", "elmore_slow", "slew_slow", "wire_slow",
          "c_fast", "slew_fast", "wire_fast"]
COLUMNS = RATIOS + ["hold_fast"]


def compare(arguments):
    entries = read_sample(arguments.sample)
    wanted = {name for _, name in entries}
    reference_name, reference = read_source(arguments.reference, wanted)
    sources = [read_source(text, wanted, text.partition("=")[0] in arguments.partial)
               for text in arguments.source]

    # The worst sink is the one with the longest wire delay at the slow
    # corner in the reference, and every source is read at that sink.
    worst = {}
    for _, net in entries:
        sinks = reference["slow"][1].get(net)
        if not sinks:
            fail(f"no timer figures for {net} in {reference_name}")
        if not all(reference[corner][0][net]["complete"] for corner in ("slow", "fast")):
            fail(f"{net} has pins that no wire reaches in {reference_name}")
        worst[net] = max(sinks, key=lambda sink: sinks[sink][1])
    reference_values = {net: net_values(reference, net, worst[net]) for _, net in entries}

    # Ratios are the source's figure over the reference's. The hold column
    # is the source's hold slack at the fast corner less the reference's, in
    # ps, so that a positive figure is slack that the source sees and the
    # reference does not.
    rows = []
    for source_name, figures in sources:
        found = collections.defaultdict(lambda: collections.defaultdict(list))
        left_out = 0
        for net_class, net in entries:
            if not all(net in figures[corner][0] and figures[corner][0][net]["complete"]
                       for corner in ("slow", "fast")):
                left_out += 1
                continue
            values = net_values(figures, net, worst[net])
            for column in COLUMNS:
                base = reference_values[net][column]
                if math.isnan(values[column]) or math.isnan(base):
                    continue
                if column in RATIOS:
                    if base <= 0:
                        continue
                    figure = values[column] / base
                else:
                    figure = (values[column] - base) * 1e3
                found[net_class][column].append(figure)
                found["all"][column].append(figure)
            if arguments.nets:
                arguments.nets.write("\t".join([source_name, net_class, net, worst[net]] +
                    [f"{values[column]:.5g}\t{reference_values[net][column]:.5g}" for column in COLUMNS]) + "\n")
        for net_class in CLASSES + ["all"]:
            if net_class not in found:
                continue
            cells = []
            for column in COLUMNS:
                figures_found = found[net_class][column]
                if not figures_found:
                    cells.append("--")
                elif column in RATIOS:
                    cells.append(f"{statistics.median(figures_found):.2f} "
                                 f"{min(figures_found):.2f}..{max(figures_found):.2f}")
                else:
                    cells.append(f"{statistics.median(figures_found):+.0f} "
                                 f"{min(figures_found):+.0f}..{max(figures_found):+.0f}")
            count = max(len(column) for column in found[net_class].values())
            rows.append([source_name, net_class, str(count)] + cells)
        if left_out:
            print(f"{source_name}: {left_out} nets left out, absent or with pins that no wire reaches")

    header = ["Source", "Class", "Nets"] + COLUMNS
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    print(f"Against {reference_name}: median and range of each ratio, hold difference in ps")
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))


# Per-layer wire capacitance and resistance per micron, and the cut
# resistances, fitted by least squares on routed nets against one SPEF.
def fit(arguments):
    import numpy
    nets = read_def(arguments.def_file)
    names = [name for name, net in nets.items()
             if not net["clock"] and net["length"].total() >= arguments.min_length]
    figures = spef_figures(arguments.spef, set(names))
    layers = [layer for layer in LAYERS if any(nets[name]["length"][layer] for name in names)]
    cuts = [cut for cut, _ in CUTS if any(nets[name]["vias"][cut] for name in names)]
    lengths = numpy.array([[nets[name]["length"][layer] for layer in layers] for name in names])
    vias = numpy.array([[nets[name]["vias"][cut] for cut in cuts] for name in names])
    capacitance = numpy.array([figures[name]["c_pf"] for name in names])
    resistance = numpy.array([figures[name]["r_ohm"] for name in names])
    per_um_c = numpy.linalg.lstsq(lengths, capacitance, rcond=None)[0]
    solution_r = numpy.linalg.lstsq(numpy.hstack([lengths, vias]), resistance, rcond=None)[0]
    print(f"Fit over {len(names)} routed signal nets of {arguments.min_length} um or more, {arguments.spef}")
    print(f"{'Layer':8s} {'C fF/um':>9s} {'R ohm/um':>9s} {'Length um':>11s}")
    for index, layer in enumerate(layers):
        print(f"{layer:8s} {per_um_c[index] * 1e3:9.4f} {solution_r[index]:9.4f} {lengths[:, index].sum():11.0f}")
    for index, cut in enumerate(cuts):
        print(f"{cut:8s} {'':9s} {solution_r[len(layers) + index]:9.4f} {vias[:, index].sum():11.0f} cuts")
    model_c = lengths @ per_um_c
    model_r = numpy.hstack([lengths, vias]) @ solution_r
    for label, model, actual in (("C", model_c, capacitance), ("R", model_r, resistance)):
        ratio = model / actual
        print(f"{label} fit/actual: median {numpy.median(ratio):.3f}, 5% {numpy.percentile(ratio, 5):.3f}, "
              f"95% {numpy.percentile(ratio, 95):.3f}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("sample")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--timer-sample", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--sample", required=True)
    command.add_argument("--reference", required=True)
    command.add_argument("--source", action="append", required=True)
    command.add_argument("--partial", nargs="*", default=[])
    command.add_argument("--nets", type=argparse.FileType("w"))
    command = commands.add_parser("fit")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--spef", required=True)
    command.add_argument("--min-length", type=float, default=50.0)
    arguments = parser.parse_args()
    {"sample": sample, "compare": compare, "fit": fit}[arguments.command](arguments)


if __name__ == "__main__":
    main()
