# =============================================================================
# handoff_check.py : reads back every hand-off view
# =============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

MESSAGE = re.compile(r"^\[(ERROR|WARNING|CRITICAL)\b|^Error|error:", re.IGNORECASE)
DONE = "handoff_check: session done"

failures = []


def fail(reason):
    print(f"handoff_check: FAIL ({reason})")
    sys.exit(1)


def miss(reason):
    print(f"miss: {reason}")
    failures.append(reason)


# -----------------------------------------------------------------------------
# Liberty reader
# -----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"\\]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                return
            raise ValueError(f"cannot read at offset {position}")
        position = match.end()
        comment, string, mark, _, word = match.groups()
        if comment is not None:
            continue
        if string is not None:
            yield string[1:-1]
        elif mark is not None:
            yield mark
        elif word is not None:
            yield word


def parse_liberty(path):
    stream = list(tokens(open(path).read()))
    stack = [Group("file", "")]
    index = 0
    while index < len(stream):
        token = stream[index]
        if token == "}":
            if len(stack) == 1:
                raise ValueError("unbalanced braces")
            stack.pop()
            index += 1
            continue
        after = stream[index + 1] if index + 1 < len(stream) else ""
        if after == ":":
            value = []
            index += 2
            while stream[index] != ";":
                value.append(stream[index])
                index += 1
            stack[-1].attributes[token] = " ".join(value)
            index += 1
        elif after == "(":
            arguments = []
            index += 2
            while stream[index] != ")":
                if stream[index] != ",":
                    arguments.append(stream[index])
                index += 1
            index += 1
            if index < len(stream) and stream[index] == "{":
                group = Group(token, arguments[0] if arguments else "")
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(token, []).append(arguments)
                if index < len(stream) and stream[index] == ";":
                    index += 1
        else:
            raise ValueError(f"unexpected '{token}'")
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    libraries = stack[0].find("library")
    if len(libraries) != 1:
        raise ValueError("no library group")
    return libraries[0]


# {(pin, related pin, timing type, early or late, table): first value} of
# every clock-to-output arc. The first value has the smallest clock slew and
# load of the table.
def output_pins(library):
    for cell in library.find("cell"):
        for pin in cell.find("pin"):
            if pin.attributes.get("direction") == "output":
                yield pin
        for bus in cell.find("bus"):
            for pin in bus.find("pin"):
                if pin.attributes.get("direction", bus.attributes.get("direction")) == "output":
                    yield pin


def clock_to_output(library):
    arcs = {}
    for pin in output_pins(library):
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "")
            if kind not in ("rising_edge", "falling_edge"):
                continue
            side = "early" if "sdf_cond" in timing.attributes else "late"
            for table in timing.groups:
                if table.kind not in ("cell_rise", "cell_fall"):
                    continue
                values = table.attributes.get("values")
                if not values:
                    raise ValueError(f"{pin.name} {table.kind} has no values")
                first = float(values[0][0].split(",")[0])
                key = (pin.name, timing.attributes.get("related_pin", ""), kind, side, table.kind)
                arcs[key] = first
    return arcs


def pin_names(library):
    names = set()
    for cell in library.find("cell"):
        for pin in cell.find("pin"):
            names.add(pin.name)
        for bus in cell.find("bus"):
            for pin in bus.find("pin"):
                names.add(pin.name)
    return names


def lef_pins(path):
    names = set()
    with open(path) as lines:
        for line in lines:
            match = re.match(r"^\s*PIN\s+(\S+)", line)
            if match:
                names.add(match.group(1))
    return names


# -----------------------------------------------------------------------------
# Router sessions
# -----------------------------------------------------------------------------

def session(router, folder, name, commands):
    os.makedirs(folder, exist_ok=True)
    script = os.path.join(folder, f"{name}.tcl")
    log = os.path.join(folder, f"{name}.log")
    body = "\n".join(commands)
    with open(script, "w") as handle:
        handle.write(f"if {{[catch {{\n{body}\n}} message]}} {{\n"
                     f"    puts \"handoff_check: Tcl error: $message\"\n    exit 1\n}}\n"
                     f"puts \"{DONE}\"\n")
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(router) + [script], cwd=folder, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=1800)
    text = open(log).read()
    messages = [line for line in text.splitlines() if MESSAGE.search(line)]
    if result.returncode != 0 or DONE not in text:
        miss(f"session {name} ended with exit {result.returncode} ({log})")
    for line in messages:
        miss(f"session {name}: {line.strip()}")
    print(f"session {name}: {len(messages)} errors or warnings, exit {result.returncode}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--router", required=True)
    parser.add_argument("--corners", nargs=3, required=True, help="slow, typical and fast corner")
    parser.add_argument("--cell-libs", nargs=3, required=True, help="cell Liberty of each corner")
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--lefs", nargs="+", required=True, help="technology and cell LEFs")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    views = os.path.abspath(args.views)
    work = os.path.abspath(args.work)
    block_lef = os.path.join(views, "dcc.lef")
    netlist = os.path.join(views, "dcc.v")
    block_libs = [os.path.join(views, f"dcc_{corner}.lib") for corner in args.corners]
    sdcs = [os.path.join(views, f"dcc_{mode}.sdc") for mode in args.modes]
    spefs = [os.path.join(views, f"dcc_{corner}.spef") for corner in args.corners]
    for path in [block_lef, netlist] + block_libs + sdcs + spefs + args.cell_libs + args.macro_libs + args.lefs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"no file {path}")

    # Stand-alone constraints
    for sdc in sdcs:
        for number, line in enumerate(open(sdc), 1):
            if re.match(r"^\s*source\b", line) or "/opt/signoff" in line:
                miss(f"{os.path.basename(sdc)} line {number} reads another file: {line.strip()}")

    # Abstract and timing models, read as a parent would, one corner a session
    lefs = [f"read_lef {lef}" for lef in args.lefs]
    session(args.router, os.path.join(work, "abstract"), "abstract", lefs + [f"read_lef {block_lef}"])
    for corner, lib in zip(args.corners, block_libs):
        session(args.router, os.path.join(work, f"liberty_{corner}"), f"liberty_{corner}",
                [f"read_liberty {lib}"])

    # Each mode's constraints alone on the netlist, in an empty folder
    design = lefs + [f"read_liberty {lib}" for lib in [args.cell_libs[0]] + args.macro_libs] + \
        [f"read_verilog {netlist}", "link_design dcc"]
    for mode, sdc in zip(args.modes, sdcs):
        session(args.router, os.path.join(work, f"sdc_{mode}"), f"sdc_{mode}",
                design + [f"read_sdc {sdc}", "set_propagated_clock [all_clocks]", "report_checks -digits 3"])

    # Each corner's parasitics on the netlist
    for corner, cell_lib, spef in zip(args.corners, args.cell_libs, spefs):
        session(args.router, os.path.join(work, f"spef_{corner}"), f"spef_{corner}",
                lefs + [f"read_liberty {lib}" for lib in [cell_lib] + args.macro_libs] +
                [f"read_verilog {netlist}", "link_design dcc", f"read_sdc {sdcs[0]}",
                 "set_propagated_clock [all_clocks]", f"read_spef {spef}", "report_checks -digits 3"])

    # Clock to output across corners
    libraries = []
    for path in block_libs:
        try:
            libraries.append(parse_liberty(path))
        except (ValueError, IndexError) as error:
            fail(f"cannot read {path}: {error}")
    pins = lef_pins(block_lef) - {"VPWR", "VGND"}
    for path, library in zip(block_libs, libraries):
        missing = pins - pin_names(library)
        if missing:
            miss(f"{os.path.basename(path)} lacks {len(missing)} pins of the LEF, {sorted(missing)[0]} first")

    slow, typical, fast = (clock_to_output(library) for library in libraries)
    if not slow:
        fail(f"{os.path.basename(block_libs[0])} has no clock-to-output arc")
    if set(slow) != set(fast) or set(slow) != set(typical):
        miss("the corners' timing models have different clock-to-output arcs")
    ratios = []
    out_of_order = []
    for key in sorted(set(slow) & set(typical) & set(fast)):
        if not fast[key] < typical[key] < slow[key]:
            out_of_order.append(f"clock to {key[0]} ({key[3]} {key[4]}): {slow[key]:.3f}, {typical[key]:.3f}, "
                                f"{fast[key]:.3f} ns at {', '.join(args.corners)}")
        ratios.append((fast[key] / slow[key], key))
    for text in out_of_order[:8]:
        miss(text)
    if len(out_of_order) > 8:
        miss(f"clock to output out of order on {len(out_of_order)} arcs in all")
    if ratios:
        low, high = min(ratios), max(ratios)
        print(f"clock to output, {len(ratios)} arcs: fast over slow from {low[0]:.3f} ({low[1][0]}) "
              f"to {high[0]:.3f} ({high[1][0]})")
        for name, arcs in zip(args.corners, (slow, typical, fast)):
            print(f"  {name:14s} {min(arcs.values()):7.3f} to {max(arcs.values()):7.3f} ns")

    if failures:
        fail(f"{len(failures)} misses")
    print("handoff_check: PASS")


if __name__ == "__main__":
    main()
