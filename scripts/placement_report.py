#!/usr/bin/env python3
# =============================================================================
# placement_report.py : registers by clock domain and unit
# =============================================================================

import argparse
import collections
import os
import re
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"
MACRO_PREFIX = "sky130_sram_"
PASS_KINDS = ("clkbuf", "buf", "inv", "clkinv", "dlygate", "clkdlybuf", "dlymetal")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
REGISTER_CLOCK_PINS = ("CLK", "CLK_N")
MACRO_CLOCK_PINS = ("clk0", "clk1")
CLOCK_PORTS = ("core_clk", "ring_clk")
ORIGINAL_GATE = re.compile(r"clock_gate\.u_cell$")


def fail(reason):
    print(f"placement_report: FAIL ({reason})")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def cell_kind(master):
    if master.startswith(MACRO_PREFIX):
        return "macro"
    if not master.startswith(CELL_PREFIX):
        return "other"
    base = master[len(CELL_PREFIX):]
    if "dlclkp" in base:
        return "gate"
    if "df" in base:
        return "register"
    if base.startswith("conb"):
        return "tie"
    if base.startswith("diode"):
        return "diode"
    if base.startswith(PASS_KINDS):
        inverting = base.startswith(("inv", "clkinv", "bufinv"))
        return "inverter" if inverting else "buffer"
    return "other"


# -----------------------------------------------------------------------------
# DEF reader
# -----------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.scale = None
        self.design = None
        self.die = None
        self.masters = {}
        self.places = {}
        self.ports = {}
        self.nets = {}
        self.pins = collections.defaultdict(dict)
        self.declared = {}


def connections(tokens):
    found = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "(":
            fail(f"unexpected '{tokens[index]}' among net connections")
        close = tokens.index(")", index)
        if close - index < 3:
            fail("short net connection")
        found.append((tokens[index + 1], tokens[index + 2]))
        index = close + 1
    return found


def add_component(layout, tokens, number):
    if len(tokens) < 4 or tokens[0] != "-":
        fail(f"component statement at line {number} is not understood")
    name, master = tokens[1], tokens[2]
    layout.masters[name] = master
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in tokens:
            at = tokens.index(keyword)
            try:
                layout.places[name] = (int(tokens[at + 2]), int(tokens[at + 3]))
            except (IndexError, ValueError):
                fail(f"placement of {name} at line {number} is not understood")
            break


def add_net(layout, name, tokens):
    found = connections(tokens)
    layout.nets[name] = found
    for inst, pin in found:
        if inst == "PIN":
            layout.ports.setdefault(pin, {})["net"] = name
        else:
            layout.pins[inst][pin] = name


def read_def(path, byte_limit=None):
    try:
        handle = open(path, encoding="latin-1")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    layout = Layout()
    section = None
    statement = []
    net_name = None
    net_state = None
    number = 0
    consumed = 0
    ended = False
    with handle:
        try:
            for line in handle:
                number += 1
                consumed += len(line)
                if byte_limit is not None and consumed > byte_limit:
                    break

                # Routing of a net, skipped up to its semicolon
                if net_state == "routing":
                    if line.rstrip().endswith(";"):
                        net_state = None
                    continue

                tokens = line.split()
                if not tokens:
                    continue

                # Connections of a net, up to its first option
                if net_state == "connections":
                    for at, token in enumerate(tokens):
                        if token in ("+", ";"):
                            add_net(layout, net_name, statement + tokens[:at])
                            statement = []
                            net_state = None if ";" in tokens[at:] else "routing"
                            break
                    else:
                        statement.extend(tokens)
                    continue

                keyword = tokens[0]
                if keyword == "END":
                    if section and tokens[1:2] == [section]:
                        section = None
                    elif tokens[1:2] == ["DESIGN"]:
                        ended = True
                    continue
                if section == "COMPONENTS":
                    statement.extend(tokens)
                    if statement[-1] == ";":
                        add_component(layout, statement[:-1], number)
                        statement = []
                    continue
                if section == "PINS":
                    if keyword == "-":
                        direction = tokens[tokens.index("DIRECTION") + 1] if "DIRECTION" in tokens else None
                        layout.ports.setdefault(tokens[1], {})["direction"] = direction
                        layout.ports[tokens[1]]["declared"] = True
                    continue
                if section == "NETS":
                    if keyword != "-" or len(tokens) < 2:
                        fail(f"net statement at line {number} is not understood")
                    net_name = tokens[1]
                    statement = []
                    net_state = "connections"
                    for at, token in enumerate(tokens[2:], 2):
                        if token in ("+", ";"):
                            add_net(layout, net_name, tokens[2:at])
                            net_state = None if ";" in tokens[at:] else "routing"
                            break
                    else:
                        statement = tokens[2:]
                    continue
                if section:
                    continue

                if keyword == "DESIGN" and len(tokens) > 1:
                    layout.design = tokens[1]
                elif keyword == "UNITS" and tokens[1:3] == ["DISTANCE", "MICRONS"]:
                    layout.scale = float(tokens[3])
                elif keyword == "DIEAREA":
                    numbers = [int(token) for token in tokens if token.lstrip("-").isdigit()]
                    layout.die = numbers
                elif keyword in ("COMPONENTS", "PINS", "NETS", "VIAS", "SPECIALNETS", "BLOCKAGES",
                                 "FILLS", "GROUPS", "REGIONS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
                                 "PINPROPERTIES", "SCANCHAINS", "STYLES", "SLOTS"):
                    section = keyword
                    if keyword in ("COMPONENTS", "PINS", "NETS"):
                        layout.declared[keyword] = int(tokens[1])
        except (ValueError, IndexError):
            fail(f"line {number} of {path} is not understood")

    # Completeness
    if section or net_state:
        fail(f"{path} ends inside {section or 'NETS'} at line {number}, "
             f"{len(layout.masters)} components and {len(layout.nets)} nets read")
    for keyword in ("COMPONENTS", "NETS"):
        if keyword not in layout.declared:
            fail(f"{path} has no {keyword} section")
    if not ended:
        fail(f"{path} has no END DESIGN")
    if layout.scale is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    if len(layout.masters) != layout.declared["COMPONENTS"]:
        fail(f"{len(layout.masters)} components read, {layout.declared['COMPONENTS']} declared")
    if len(layout.nets) != layout.declared["NETS"]:
        fail(f"{len(layout.nets)} nets read, {layout.declared['NETS']} declared")
    return layout


# -----------------------------------------------------------------------------
# Clock trace
# -----------------------------------------------------------------------------

class Trace:
    def __init__(self, port):
        self.port = port
        self.registers = {}
        self.macro_pins = {}
        self.gates = {}
        self.passes = 0
        self.dummies = 0
        self.diodes = 0


def output_of(layout, inst, names):
    for name in names:
        if name in layout.pins[inst]:
            return name, layout.pins[inst][name]
    return None, None


def trace_clock(layout, port, claimed):
    if not layout.ports.get(port, {}).get("declared"):
        fail(f"no {port} port")
    root = layout.ports[port].get("net")
    if root is None:
        fail(f"the {port} port is on no net")

    trace = Trace(port)
    seen = set()
    stack = [(root, ("PIN", port), None, 0)]
    while stack:
        net, driver, gate, level = stack.pop()
        if net in seen:
            fail(f"{port}: net {net} is reached twice")
        seen.add(net)
        for inst, pin in layout.nets[net]:
            if (inst, pin) == driver:
                continue
            if inst == "PIN":
                fail(f"{port}: clock net {net} reaches the port {pin}")
            master = layout.masters.get(inst)
            if master is None:
                fail(f"{port}: clock net {net} names {inst}, which is no component")
            kind = cell_kind(master)
            if kind == "diode" and pin == "DIODE":
                trace.diodes += 1
                continue
            if kind in ("buffer", "inverter") and pin == "A":
                # A buffer with no output is a load that the flow added for balance
                # or antennas, and is counted apart.
                output_pin, output = output_of(layout, inst, ("X", "Y"))
                if output is None:
                    trace.dummies += 1
                    continue
                trace.passes += 1
                stack.append((output, (inst, output_pin), gate, level + 1))
                continue
            if kind == "gate" and pin == "CLK":
                output = layout.pins[inst].get("GCLK")
                if output is None:
                    fail(f"{port}: clock gate {plain(inst)} drives nothing")
                trace.gates[inst] = {"parent": gate, "level": level + 1}
                stack.append((output, (inst, "GCLK"), inst, level + 1))
                continue
            if kind == "register" and pin in REGISTER_CLOCK_PINS:
                if inst in claimed:
                    fail(f"register {plain(inst)} is reached twice, the second time from {port}")
                claimed[inst] = port
                trace.registers[inst] = {"gate": gate, "level": level}
                continue
            if kind == "macro" and pin in MACRO_CLOCK_PINS:
                trace.macro_pins[(inst, pin)] = {"gate": gate, "level": level}
                continue
            fail(f"{port}: clock net {net} reaches {plain(inst)} ({master}) pin {pin}, "
                 f"which is neither traced through nor a clock pin")
    return trace


# -----------------------------------------------------------------------------
# Clock gate domains
# -----------------------------------------------------------------------------

def is_driver(layout, inst, pin):
    if inst == "PIN":
        return layout.ports.get(pin, {}).get("direction") == "INPUT"
    if cell_kind(layout.masters.get(inst, "")) == "macro":
        return pin.startswith("dout")
    return pin in OUTPUT_PINS


# The enable is followed back through non-inverting buffers, because repair
# and antenna buffers can split the net between a gate and its copies.
def enable_source(layout, gate):
    net = layout.pins[gate].get("GATE")
    if net is None:
        fail(f"clock gate {plain(gate)} has no GATE net")
    while True:
        drivers = [(inst, pin) for inst, pin in layout.nets[net] if is_driver(layout, inst, pin)]
        if len(drivers) != 1:
            fail(f"enable net {net} of clock gate {plain(gate)} has {len(drivers)} drivers")
        inst, pin = drivers[0]
        if inst != "PIN" and cell_kind(layout.masters[inst]) == "buffer" and "A" in layout.pins[inst]:
            net = layout.pins[inst]["A"]
            continue
        return net, inst, pin


def domain_name(gate):
    name = plain(gate)
    lane = re.search(r"g_lane\[(\d+)\]", name)
    if lane:
        return f"lane {lane.group(1)}"
    unit = re.match(r"u_(\w+?)_clock_gate\.u_cell$", name)
    if unit:
        return unit.group(1)
    return re.sub(r"\.u_cell$", "", name)


def gate_domains(layout, traces):
    gates = {}
    for trace in traces:
        gates.update(trace.gates)

    sources = {}
    domains = {}
    for gate in gates:
        net, inst, pin = enable_source(layout, gate)
        master = layout.masters.get(inst, "")
        if cell_kind(master) == "tie":
            if pin != "HI":
                fail(f"clock gate {plain(gate)} is held off by {plain(inst)} {pin}")
            domains[gate] = None
            continue
        sources[gate] = net

    # A copy may keep the original's name inside its own, so the shortest
    # name on an enable net is taken as the original.
    candidates = collections.defaultdict(list)
    for gate, net in sources.items():
        if ORIGINAL_GATE.search(plain(gate)):
            candidates[net].append(gate)
    originals = {}
    for net, named in candidates.items():
        original = min(named, key=len)
        for gate in named:
            if plain(original) not in plain(gate):
                fail(f"clock gates {plain(original)} and {plain(gate)} share the enable net {net}")
        originals[net] = original
    for gate, net in sources.items():
        if net not in originals:
            fail(f"clock gate {plain(gate)} has no original gate on its enable net {net}")
        domains[gate] = domain_name(originals[net])
    return gates, domains


# A gate tied open passes on the domain above it.
def domain_of(gate, gates, domains):
    while gate is not None and domains[gate] is None:
        gate = gates[gate]["parent"]
    return "free" if gate is None else domains[gate]


# -----------------------------------------------------------------------------
# Units and spread
# -----------------------------------------------------------------------------

def unit_of(name):
    name = plain(name)
    lane = re.match(r"u_correlator\.g_lane\[(\d+)\]\.", name)
    if lane:
        return f"lane {lane.group(1)}"
    top = re.match(r"u_(\w+)\.", name)
    if top:
        return top.group(1)
    if re.match(r"spare_\d+_", name):
        return "spare"
    if "." not in name and not name.startswith("_"):
        return "top"
    return "other"


def spread(points, distance):
    count = len(points)
    centre_x = sum(x for x, _ in points) / count
    centre_y = sum(y for _, y in points) / count
    distances = [abs(x - centre_x) + abs(y - centre_y) for x, y in points]
    return {
        "count": count,
        "centre": (centre_x, centre_y),
        "x": (min(x for x, _ in points), max(x for x, _ in points)),
        "y": (min(y for _, y in points), max(y for _, y in points)),
        "far": [index for index, value in enumerate(distances) if value > distance],
        "largest": max(distances),
    }


def span(pair):
    return f"{pair[0]:.0f}-{pair[1]:.0f}"


def centre(pair):
    return f"{pair[0]:.0f}, {pair[1]:.0f}"


def table(title, headers, rows):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    numeric = [all(isinstance(row[column], int) for row in rows) for column in range(len(headers))]

    def line(row):
        cells = [str(value).rjust(width) if right else str(value).ljust(width)
                 for value, width, right in zip(row, widths, numeric)]
        return "  ".join(cells).rstrip()

    rule = "  ".join("-" * width for width in widths)
    return [title, "", line(headers), rule] + [line(row) for row in rows] + [""]


def ranked(counter, limit=3):
    return ", ".join(f"{name} {count}" for name, count in counter.most_common(limit))


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Registers of a placed or routed DEF by clock domain and unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--distance", type=float, default=350.0, help="spread limit in um")
    parser.add_argument("--gates", action="store_true", help="also list every clock gate instance")
    parser.add_argument("--out", help="report file (default stdout)")
    parser.add_argument("--selftest", action="store_true",
                        help="read only the first half of the DEF, which must fail")
    args = parser.parse_args()

    # Read
    byte_limit = None
    if args.selftest:
        try:
            byte_limit = os.path.getsize(args.def_file) // 2
        except OSError as error:
            fail(f"cannot read {args.def_file}: {error.strerror}")
    layout = read_def(args.def_file, byte_limit)
    scale = layout.scale

    # Trace both clocks
    claimed = {}
    traces = [trace_clock(layout, port, claimed) for port in CLOCK_PORTS]
    gates, domains = gate_domains(layout, traces)

    registers = [inst for inst, master in layout.masters.items() if cell_kind(master) == "register"]
    stray = [inst for inst in registers if inst not in claimed]
    if stray:
        fail(f"{len(stray)} registers are clocked by neither port, for example {plain(stray[0])}")
    macro_pins = {}
    for trace in traces:
        macro_pins.update(trace.macro_pins)
    for inst, master in layout.masters.items():
        if cell_kind(master) == "macro":
            for pin in MACRO_CLOCK_PINS:
                if (inst, pin) not in macro_pins:
                    fail(f"{pin} of {plain(inst)} is on neither clock")
    for inst in registers:
        if inst not in layout.places:
            fail(f"register {plain(inst)} is not placed")

    # Positions in um
    # A cell is taken at its placed origin, because no LEF is read.
    position = {inst: (layout.places[inst][0] / scale, layout.places[inst][1] / scale)
                for inst in claimed}
    unit = {inst: unit_of(inst) for inst in claimed}
    distance = args.distance
    beyond = f"beyond {distance:g} um"
    lines = []

    # Heading
    lines.append(f"Placement report of {args.def_file}")
    lines.append("")
    die = layout.die or []
    die_text = f", die {(die[2] - die[0]) / scale:.0f} x {(die[3] - die[1]) / scale:.0f} um" if len(die) == 4 else ""
    lines.append(f"Design {layout.design}{die_text}, {len(layout.masters)} components, {len(layout.nets)} nets.")
    lines.append("Positions are placed cell origins (lower-left corners) in um; distances are Manhattan.")
    lines.append("")

    # Clock totals
    rows = []
    domain = {}
    domain_members = collections.defaultdict(list)
    for trace in traces:
        for inst, record in trace.registers.items():
            domain[inst] = domain_of(record["gate"], gates, domains)
            domain_members[(trace.port, domain[inst])].append(inst)
        levels = [record["level"] for record in trace.registers.values()]
        in_domains = sum(len(members) for (port, _), members in domain_members.items() if port == trace.port)
        if in_domains != len(trace.registers):
            fail(f"{trace.port}: domains hold {in_domains} registers, the clock {len(trace.registers)}")
        level_text = f"{min(levels)}-{max(levels)}" if levels else "-"
        rows.append([trace.port, len(trace.registers), in_domains, len(trace.macro_pins),
                     len(trace.gates), trace.passes, trace.dummies, trace.diodes, level_text])
    rows.append(["total", len(claimed), sum(row[2] for row in rows), len(macro_pins), len(gates)]
                + [sum(row[column] for row in rows) for column in (5, 6, 7)] + [""])
    lines += table("Clocks",
                   ["clock", "registers", "in domains", "SRAM pins", "gates", "buffers", "unloaded buffers",
                    "diodes", "register levels"], rows)
    lines.append(f"Registers in COMPONENTS: {len(registers)}, every one on a traced clock.")
    lines.append("")

    # Domains
    order = sorted(domain_members, key=lambda key: (CLOCK_PORTS.index(key[0]), key[1] == "free",
                                                    -len(domain_members[key]), key[1]))
    rows = []
    for key in order:
        members = domain_members[key]
        figures = spread([position[inst] for inst in members], distance)
        far_units = collections.Counter(unit[members[index]] for index in figures["far"])
        rows.append([key[1], key[0], figures["count"], centre(figures["centre"]), span(figures["x"]),
                     span(figures["y"]), len(figures["far"]), ranked(far_units)])
    lines += table("Registers by clock domain",
                   ["domain", "clock", "registers", "centroid", "x range", "y range", beyond,
                    "of those, by unit"], rows)

    # Units
    unit_members = collections.defaultdict(list)
    for inst in claimed:
        unit_members[unit[inst]].append(inst)
    if sum(len(members) for members in unit_members.values()) != len(claimed):
        fail("the units do not hold every register")
    rows = []
    for name in sorted(unit_members, key=lambda name: (-len(unit_members[name]), name)):
        members = unit_members[name]
        figures = spread([position[inst] for inst in members], distance)
        clocks = "+".join(sorted({claimed[inst] for inst in members}))
        far_domains = collections.Counter(domain[members[index]] for index in figures["far"])
        rows.append([name, clocks, figures["count"], centre(figures["centre"]), span(figures["x"]),
                     span(figures["y"]), len(figures["far"]), ranked(far_domains, 2)])
    lines += table("Registers by unit",
                   ["unit", "clock", "registers", "centroid", "x range", "y range", beyond,
                    "of those, by domain"], rows)
    other = len(unit_members.get("other", []))
    lines.append(f"Registers whose name gives no unit (other): {other}.")
    lines.append("")

    # Free registers by unit
    rows = []
    for port in CLOCK_PORTS:
        free = collections.defaultdict(list)
        for inst in domain_members.get((port, "free"), []):
            free[unit[inst]].append(inst)
        for name in sorted(free, key=lambda name: (-len(free[name]), name)):
            figures = spread([position[inst] for inst in free[name]], distance)
            rows.append([name, port, figures["count"], centre(figures["centre"]), span(figures["x"]),
                         span(figures["y"]), len(figures["far"])])
    lines += table("Free registers by unit",
                   ["unit", "clock", "registers", "centroid", "x range", "y range", beyond], rows)

    # Gate instances
    if args.gates:
        below = collections.defaultdict(list)
        for trace in traces:
            for inst, record in trace.registers.items():
                below[record["gate"]].append(inst)
        rows = []
        for gate in sorted(gates, key=lambda gate: (domain_of(gate, gates, domains), plain(gate))):
            members = below.get(gate, [])
            place = layout.places.get(gate)
            gate_text = centre((place[0] / scale, place[1] / scale)) if place else "unplaced"
            if members:
                figures = spread([position[inst] for inst in members], distance)
                figures_text = [centre(figures["centre"]), f"{figures['largest']:.0f}"]
            else:
                figures_text = ["-", "-"]
            kind = "tied open" if domains[gate] is None else "enable"
            rows.append([plain(gate), domain_of(gate, gates, domains), kind, len(members), gate_text]
                        + figures_text)
        lines += table("Clock gate instances",
                       ["gate", "domain", "GATE pin", "registers", "gate at", "centroid", "largest distance"],
                       rows)

    # SRAM clock pins
    rows = []
    for trace in traces:
        for (inst, pin), record in sorted(trace.macro_pins.items()):
            gate = record["gate"]
            rows.append([plain(inst), pin, trace.port, domain_of(gate, gates, domains),
                         plain(gate) if gate else "-", record["level"]])
    lines += table("SRAM clock pins",
                   ["macro", "pin", "clock", "domain", "gate instance", "levels"], rows)

    text = "\n".join(lines)
    if args.out:
        try:
            with open(args.out, "w") as handle:
                handle.write(text)
        except OSError as error:
            fail(f"cannot write {args.out}: {error.strerror}")
    else:
        print(text)


if __name__ == "__main__":
    main()
