#!/usr/bin/env python3
# =============================================================================
# gate_share.py : SRAM port gate-open shares and expected power
# =============================================================================

import argparse
import collections
import json
import os
import re
import sys

WRAPPERS = ["u_capture_ram", "u_template_ram", "u_fft0_ram", "u_fft1_ram",
            "u_avg_re_ram", "u_avg_im_ram", "u_table_ram"]
PORTS = [(wrapper, port) for wrapper in WRAPPERS for port in (0, 1)]

PORT_LINE = re.compile(r"^gate_share (u_\w+) ([01]) cycles (\d+) low (\d+) open (\d+) ends (\d+) unknown (\d+)\s*$")
WINDOW_LINE = re.compile(r"^gate_share window first_edge_ns ([\d.]+) last_edge_ns ([\d.]+) end_ns ([\d.]+)\s*$")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')
SELECT_KEY = re.compile(r"^(u_\w+)\.select([01])_n\\\$_DFF\w*\.Q$")
LIBRARY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")

# Register groups of a wrapper, by the name before the bit index.
GROUPS = collections.OrderedDict([
    ("select0_n", (0, "select")),
    ("select1_n", (1, "select")),
    ("read0_pending", (0, "read control")),
    ("read0_ready", (0, "read control")),
    ("read1_pending", (1, "read control")),
    ("read1_ready", (1, "read control")),
    ("write0_n", (0, "request")),
    ("mask0", (0, "request")),
    ("addr0", (0, "request")),
    ("wdata0", (0, "request")),
    ("addr1", (1, "request")),
    ("port0_rdata", (0, "read data")),
    ("port1_rdata", (1, "read data")),
])
REGISTER_NAME = re.compile(r"^(u_\w+_ram)\.(\w+?)(\[\d+\])?\$_\w+$")
PORT_BUFFER = re.compile(r"^(u_\w+_ram)_clk([01])_buffer\d+$")

# The monitor's low count and the activity's must agree to this share. A
# larger gap means another window or another design.
LOW_TOLERANCE = 0.005


def fail(reason):
    print(f"gate_share: FAIL ({reason})")
    sys.exit(1)


def require_file(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    return path


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_monitor(path):
    counts = {}
    window = None
    passed = False
    with open(require_file(path), errors="replace") as handle:
        for line in handle:
            if line.strip() == "BENCH PASS":
                passed = True
            match = WINDOW_LINE.match(line)
            if match:
                window = tuple(float(value) for value in match.groups())
            match = PORT_LINE.match(line)
            if match:
                key = (match.group(1), int(match.group(2)))
                if key in counts:
                    fail(f"{path}: {key[0]} port {key[1]} is counted twice")
                counts[key] = dict(zip(("cycles", "low", "open", "ends", "unknown"),
                                       (int(value) for value in match.groups()[2:])))
    if not passed:
        fail(f"{path}: the workload run did not end with BENCH PASS")
    if window is None:
        fail(f"{path}: no window line from the monitor")
    for wrapper, port in PORTS:
        count = counts.get((wrapper, port))
        if count is None:
            fail(f"{path}: no count for {wrapper} port {port}")
        for name in ("cycles", "low", "open"):
            if count[name] <= 0:
                fail(f"{path}: {wrapper} port {port} counts {count[name]} {name} cycles")
        if count["unknown"]:
            fail(f"{path}: {wrapper} port {port} has {count['unknown']} cycles with an unknown select")
        if count["open"] != count["low"] + count["ends"]:
            fail(f"{path}: {wrapper} port {port} open {count['open']} is not low {count['low']} "
                 f"plus ends {count['ends']}")
    extra = sorted(set(counts) - set(PORTS))
    if extra:
        fail(f"{path}: counts for unknown ports {extra}")
    lengths = {count["cycles"] for count in counts.values()}
    if len(lengths) != 1:
        fail(f"{path}: the ports count different windows {sorted(lengths)}")
    return counts, window, lengths.pop()


def read_activity(path):
    selects = {}
    clock = None
    with open(require_file(path)) as handle:
        for line in handle:
            match = ACTIVITY_LINE.match(line)
            if not match:
                continue
            key, density, duty = match.group(1), float(match.group(2)), float(match.group(3))
            if key == "core_clk":
                clock = density
                continue
            select = SELECT_KEY.match(key)
            if select:
                selects[(select.group(1), int(select.group(2)))] = (density, duty)
    if not clock:
        fail(f"{path}: no toggle rate at core_clk")
    for wrapper, port in PORTS:
        if (wrapper, port) not in selects:
            fail(f"{path}: no activity at {wrapper}.select{port}_n")
    return clock, selects


def read_report(path):
    with open(require_file(path)) as handle:
        figures = json.load(handle).get("figures", {})
    for name in ("power_mw", "workload_ns", "clock_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)) or figures[name] <= 0:
            fail(f"{path} has no figure {name}")
    return figures


def read_clock_energy(paths):
    """Energy of one rising and one falling edge at clk0 and clk1, per macro cell."""
    energy = {}
    for path in paths:
        cell = None
        pin = None
        values = collections.defaultdict(set)
        with open(require_file(path)) as handle:
            for line in handle:
                match = LIBRARY_CELL.match(line)
                if match:
                    cell = match.group(1)
                match = re.match(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                match = re.match(r"^\s*(rise|fall)_power", line)
                if match and pin in ("clk0", "clk1"):
                    kind = match.group(1)
                    value = next(handle)
                    number = re.search(r"values\s*\(\s*\"([-\d.eE+]+)\"", value)
                    if not number:
                        fail(f"{path}: {pin} {kind}_power is not a scalar")
                    values[(pin, kind)].add(float(number.group(1)))
        if cell is None:
            fail(f"{path}: no cell")
        for pin in ("clk0", "clk1"):
            for kind in ("rise", "fall"):
                found = values.get((pin, kind))
                if not found:
                    fail(f"{path}: no {kind} power at {pin}")
                # The saving rests on a pin energy that does not depend on the
                # select, so a view whose when-branches differ is refused.
                if len(found) != 1:
                    fail(f"{path}: {pin} {kind} power depends on the pin state {sorted(found)}")
                if min(found) <= 0:
                    fail(f"{path}: {pin} {kind} power is {min(found)}")
        energy[cell] = {pin: (values[(pin, "rise")].pop(), values[(pin, "fall")].pop())
                        for pin in ("clk0", "clk1")}
    return energy


def read_instances(path):
    macros = {}
    registers = collections.defaultdict(lambda: [0, 0.0])
    buffers = collections.defaultdict(lambda: [0, 0.0])
    with open(require_file(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path}: unexpected header {header}")
        total = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            name = fields[0]
            wrapper = re.split(r"\.|_clk[01]_buffer", name, maxsplit=1)[0]
            if wrapper not in WRAPPERS:
                continue
            power = float(fields[total]) * 1e3
            buffer = PORT_BUFFER.match(name)
            if buffer:
                entry = buffers[(buffer.group(1), int(buffer.group(2)))]
                entry[0] += 1
                entry[1] += power
                continue
            if name == f"{wrapper}.u_macro":
                macros[wrapper] = (fields[1], power)
                continue
            match = REGISTER_NAME.match(name)
            if match and match.group(2) in GROUPS:
                entry = registers[(wrapper, match.group(2))]
                entry[0] += 1
                entry[1] += power
    for wrapper in WRAPPERS:
        if wrapper not in macros:
            fail(f"{path}: no macro in {wrapper}")
        for name in ("select0_n", "select1_n", "addr0", "addr1", "wdata0", "mask0", "write0_n",
                     "read1_pending", "read1_ready"):
            if registers[(wrapper, name)][0] == 0:
                fail(f"{path}: no {name} register in {wrapper}")
    return macros, registers, buffers


def read_clock_pins(path):
    """Clock-pin share of each register's internal power, from the clock domain trace."""
    pins = collections.defaultdict(float)
    with open(require_file(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "clock_pin_w" not in header or "role" not in header:
            fail(f"{path}: unexpected header {header}")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if row.get("kind") != "inst" or row.get("role") != "register":
                continue
            match = REGISTER_NAME.match(row["instance"])
            if match and match.group(1) in WRAPPERS and match.group(2) in GROUPS:
                pins[(match.group(1), match.group(2))] += float(row["clock_pin_w"]) * 1e3
    if not pins:
        fail(f"{path}: no wrapper register on the clock tree")
    return pins


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def table(title, header, lines):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [title, "", rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)), rule]
    for line in lines:
        out.append("  ".join(str(item).ljust(width) for item, width in zip(line, widths)))
    out.append(rule)
    return "\n".join(out) + "\n"


def write_tsv(path, header, lines):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for line in lines:
            handle.write("\t".join(str(item) for item in line) + "\n")


def main():
    parser = argparse.ArgumentParser(description="SRAM port gate-open shares and expected power")
    parser.add_argument("--log", required=True, help="simulation log with the monitor's counts")
    parser.add_argument("--run", required=True, help="sign-off run folder of the power run")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--clock-pins", required=True, help="clock domain trace of the same layout (TSV)")
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    counts, window, cycles = read_monitor(args.log)
    figures = read_report(os.path.join(args.run, "report.json"))
    clock_rate, selects = read_activity(os.path.join(args.run, "activity", "activity.tcl"))
    energy = read_clock_energy([os.path.join(args.run, "power", name) for name in ("macro0.lib", "macro1.lib")])
    macros, registers, buffers = read_instances(os.path.join(args.run, "power", "instances.tsv"))
    clock_pins = read_clock_pins(args.clock_pins)

    # Window
    window_ns = figures["workload_ns"]
    if abs(window[2] - window_ns) > 0.01:
        fail(f"the simulation ended at {window[2]:.3f} ns, the power run's workload at {window_ns:.3f} ns")
    activity_cycles = round(clock_rate * window_ns * 1e-9 / 2)
    if cycles != activity_cycles:
        fail(f"the monitor counts {cycles} core_clk cycles, the activity {activity_cycles}")
    if cycles != round(window_ns / args.period_ns):
        fail(f"{cycles} cycles in {window_ns:.3f} ns do not fit a {args.period_ns} ns period")
    frequency_mhz = 1e3 / args.period_ns

    # Shares and clock-pin power
    share_lines = []
    saving_mw = 0.0
    free_total_mw = 0.0
    for wrapper, port in PORTS:
        count = counts[(wrapper, port)]
        density, duty = selects[(wrapper, port)]
        activity_low = (1.0 - duty) * window_ns / args.period_ns
        activity_ends = density * window_ns * 1e-9 / 2
        if abs(activity_low - count["low"]) > max(1.0, LOW_TOLERANCE * count["low"]):
            fail(f"{wrapper} port {port}: {count['low']} low cycles simulated, "
                 f"{activity_low:.1f} in the power run's activity")
        cell = macros[wrapper][0]
        if cell not in energy:
            fail(f"no Liberty view of {cell}")
        rise, fall = energy[cell][f"clk{port}"]
        share = count["open"] / cycles
        free_mw = (rise + fall) * frequency_mhz * 1e-3
        gated_mw = free_mw * share
        free_total_mw += free_mw
        saving_mw += free_mw - gated_mw
        activity_share = (activity_low + activity_ends) / cycles
        share_lines.append([wrapper, port, "512x32" if "512" in cell else "256x32",
                            count["low"], f"{count['low'] / cycles:.4f}", count["open"], f"{share:.4f}",
                            round(activity_low), round(activity_ends), f"{activity_share:.4f}",
                            f"{rise + fall:.2f}", f"{free_mw:.3f}", f"{gated_mw:.3f}", f"{free_mw - gated_mw:.3f}"])
    share_header = ["wrapper", "port", "macro", "low", "duty", "open", "share", "activity_low", "activity_ends",
                    "activity_share", "pj_cycle", "free_mw", "gated_mw", "saving_mw"]
    write_tsv(os.path.join(args.out, "shares.tsv"), share_header, share_lines)

    macro_lines = []
    for wrapper in WRAPPERS:
        cell, power = macros[wrapper]
        pins_mw = sum(sum(energy[cell][pin]) for pin in ("clk0", "clk1")) * frequency_mhz * 1e-3
        macro_lines.append([wrapper, cell, f"{power:.3f}", f"{pins_mw:.3f}", f"{power - pins_mw:.3f}"])

    # Wrapper registers
    register_lines = []
    request_lines = []
    subtree_lines = []
    subtree_mw = 0.0
    for wrapper in WRAPPERS:
        for port in (0, 1):
            group_power = collections.OrderedDict()
            for name, (owner, group) in GROUPS.items():
                number, power = registers[(wrapper, name)]
                if owner != port or number == 0:
                    continue
                total = group_power.setdefault(group, [0, 0.0, 0.0])
                total[0] += number
                total[1] += power
                total[2] += clock_pins.get((wrapper, name), 0.0)
            if any(number and not pin_mw for number, _, pin_mw in group_power.values()):
                fail(f"{wrapper} port {port}: a register group has no clock-pin power in {args.clock_pins}")
            for group, (number, power, pin_mw) in group_power.items():
                register_lines.append([wrapper, port, group, number, f"{power:.4f}", f"{pin_mw:.4f}"])

            # Gated by the request enable, the request registers keep their
            # clock in the select's low cycles alone.
            duty = counts[(wrapper, port)]["low"] / cycles
            number, power, pin_mw = group_power["request"]
            bound = pin_mw * (1.0 - duty)
            request_lines.append([wrapper, port, number, f"{power:.4f}", f"{pin_mw:.4f}", f"{duty:.4f}",
                                  f"{bound:.4f}", "yes" if bound >= 0.5 else "no"])

            # The port buffer and the read data registers' clock pins follow
            # the gate as well. The cells between them were not traced.
            share = counts[(wrapper, port)]["open"] / cycles
            buffer_number, buffer_mw = buffers[(wrapper, port)]
            if buffer_number != 1:
                fail(f"{wrapper} port {port} has {buffer_number} port buffers")
            read_pin_mw = group_power.get("read data", [0, 0.0, 0.0])[2]
            saving = (buffer_mw + read_pin_mw) * (1.0 - share)
            subtree_mw += saving
            subtree_lines.append([wrapper, port, f"{buffer_mw:.4f}", f"{read_pin_mw:.4f}", f"{share:.4f}",
                                  f"{saving:.4f}"])
    wrapper_lines = []
    for wrapper in WRAPPERS:
        free = [line for line in register_lines if line[0] == wrapper and line[2] != "read data"]
        wrapper_lines.append([wrapper, sum(line[3] for line in free),
                              f"{sum(float(line[4]) for line in free):.4f}",
                              f"{sum(float(line[5]) for line in free):.4f}"])
    write_tsv(os.path.join(args.out, "registers.tsv"),
              ["wrapper", "port", "group", "registers", "total_mw", "clock_pin_mw"], register_lines)
    write_tsv(os.path.join(args.out, "requests.tsv"),
              ["wrapper", "port", "registers", "total_mw", "clock_pin_mw", "duty", "saving_bound_mw", "gate"],
              request_lines)
    write_tsv(os.path.join(args.out, "subtrees.tsv"),
              ["wrapper", "port", "buffer_mw", "read_pins_mw", "share", "saving_mw"], subtree_lines)

    # Summary
    expected_mw = figures["power_mw"] - saving_mw
    summary = [
        f"window: {cycles:,} core_clk cycles, edges {window[0]:.3f} to {window[1]:.3f} ns, "
        f"end {window[2]:.3f} ns, activity {clock_rate:.6g} toggles/s at core_clk",
        "",
        table("Gate-open share and clock-pin power per port",
              ["Wrapper", "Port", "Macro", "Low", "Duty", "Open", "Share", "Share (activity)",
               "pJ/cycle", "Free mW", "Gated mW", "Saving mW"],
              [line[:7] + [line[9]] + line[10:] for line in share_lines]),
        f"clock pins free {free_total_mw:.3f} mW, gated {free_total_mw - saving_mw:.3f} mW, "
        f"saving {saving_mw:.3f} mW",
        f"workload {figures['power_mw']:.2f} mW, expected with gated macro pins {expected_mw:.2f} mW",
        "",
        table("Macro power against its clock pins", ["Wrapper", "Cell", "Macro mW", "Clock pins mW", "Rest mW"],
              macro_lines),
        table("Wrapper registers on the free clock (select, read control, request)",
              ["Wrapper", "Registers", "Total mW", "Clock pin mW"], wrapper_lines),
        table("Wrapper registers by port and group",
              ["Wrapper", "Port", "Group", "Registers", "Total mW", "Clock pin mW"], register_lines),
        table("Request registers gated by the request enable",
              ["Wrapper", "Port", "Registers", "Total mW", "Clock pin mW", "Duty", "Saving at most mW", "Gate"],
              request_lines),
        table("Port buffer and read data clock pins behind the gate (estimate)",
              ["Wrapper", "Port", "Buffer mW", "Read pins mW", "Share", "Saving mW"], subtree_lines),
        f"port buffers and read data clock pins: saving {subtree_mw:.3f} mW (estimate), "
        f"expected workload with them {expected_mw - subtree_mw:.2f} mW",
    ]
    text = "\n".join(summary) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"gate_share: PASS ({len(PORTS)} ports over {cycles:,} cycles)")


if __name__ == "__main__":
    main()
