#!/usr/bin/env python3
# =============================================================================
# reve_path_classes.py : setup endpoints by unit and path class
# =============================================================================

import argparse
import csv
import math
import re
import sys

COLUMNS = ["mode", "corner", "check", "group", "endpoint", "startpoint", "slack",
           "cells", "arrival", "capture_latency", "launch_latency"]
CHECKS = {"setup", "output setup", "recovery"}

UNITS = {
    "u_ring_node", "u_registers", "u_sequencer", "u_capture", "u_correlator",
    "u_fft", "u_rotator", "u_tracker", "u_average", "u_spectrum_out",
    "u_capture_ram", "u_template_ram", "u_fft0_ram", "u_fft1_ram",
    "u_avg_re_ram", "u_avg_im_ram", "u_table_ram",
    "u_fft_clock_gate", "u_rotator_clock_gate", "u_tracker_clock_gate", "u_average_clock_gate",
    "u_core_reset_sync", "u_ring_reset_sync", "u_core_reset_bridge", "u_ring_reset_bridge",
    "u_request_sync", "u_acknowledge_sync",
}
TOP_REGISTERS = {"adc_data_q", "adc_valid_q", "status_lost_lock"}
SPARE_REGISTER = re.compile(r"^spare_\d+_flop$")
RESET_PORTS = {"core_rst_n", "ring_rst_n"}

# The crossing bound from a reset port also ends at the data input of the
# scan reset mux, whose arc the case analysis of scan_mode cuts.
RESET_MUX_INPUT = re.compile(r"^_\d+_/A[01]$")

# Revision D's product registers, and revision E's rows of each product.
MULTIPLIER_PRODUCTS = r"((re_re|im_im|im_re|re_im)(_high|_low)?|conjugate_1)"
LANE = r"u_correlator\.g_lane\[\]\.u_lane\."
FIT = r"u_correlator\.(peak_\w+|rise|fall|numerator\w*|denominator|remainder|quotient\w*|offset|fit_\w+|residual|adjust\w*)"


def fail(reason):
    print(f"reve_path_classes: FAIL ({reason})")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Names
# -----------------------------------------------------------------------------

def is_port(name):
    return "/" not in name


def is_macro_pin(name):
    return re.match(r"^u_\w+_ram\.u_macro/", name) is not None


def register(name):
    """Register or port as a bus name, with every bit index dropped."""
    instance = name.rsplit("/", 1)[0] if "/" in name else name
    instance = re.sub(r"\$.*$", "", instance)
    return re.sub(r"\[\d+\]", "[]", instance)


def bus(name):
    """Register name without its trailing indices, for matching."""
    return re.sub(r"(\[\])+$", "", register(name))


def unit_of(name, start, where):
    if is_port(name):
        return "(port)"
    if start in RESET_PORTS and RESET_MUX_INPUT.match(name):
        return "(reset mux)"
    base = bus(name)
    top = base.split(".", 1)[0]
    if top in UNITS:
        return top
    if base in TOP_REGISTERS:
        return "(top)"
    if SPARE_REGISTER.match(base):
        return "(spare)"
    fail(f"{where}: endpoint {name} is in no known unit")


# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

def ends_at(pattern):
    return lambda row: re.fullmatch(pattern, bus(row["endpoint"])) is not None


def starts_at(pattern):
    return lambda row: re.fullmatch(pattern, bus(row["startpoint"])) is not None


def either(*tests):
    return lambda row: any(test(row) for test in tests)


def both(*tests):
    return lambda row: all(test(row) for test in tests)


# Rules in order, the first that matches names the class. Classes marked as
# expected are those that the plan names for the 10 ns re-timing.
CLASSES = [
    ("scan ports", False, lambda row: any(is_port(row[side]) and row[side].startswith("scan_")
                                         for side in ("endpoint", "startpoint"))),
    ("ports", True, lambda row: is_port(row["endpoint"]) or is_port(row["startpoint"])),
    ("scan chain", False, lambda row: row["endpoint"].endswith("/SCD")),
    ("crossings", False, lambda row: row["group"] == "path delay"),
    ("reset release", False, lambda row: row["check"] == "recovery"),
    ("SRAM half-cycle reads", True, lambda row: is_macro_pin(row["startpoint"])),
    ("SRAM requests", False, lambda row: is_macro_pin(row["endpoint"])),
    ("clock-gate enables", True, lambda row: row["endpoint"].endswith("clock_gate.u_cell/GATE")),
    ("multiplier0 stage 1", True, ends_at(r"u_rotator\.u_multiplier0\." + MULTIPLIER_PRODUCTS)),
    ("multiplier0 stage 2", True, either(ends_at(r"u_rotator\.u_multiplier0\.product_(re|im)"),
                                         starts_at(r"u_rotator\.u_multiplier0\.product_(re|im)"))),
    ("multiplier1 stage 1", True, ends_at(r"u_rotator\.u_multiplier1\." + MULTIPLIER_PRODUCTS)),
    ("multiplier1 stage 2", True, either(ends_at(r"u_rotator\.u_multiplier1\.product_(re|im)"),
                                         starts_at(r"u_rotator\.u_multiplier1\.product_(re|im)"))),
    ("butterfly", True, ends_at(r"u_fft\.u_butterfly\.\w+")),
    ("tracker multiply-accumulate", True, ends_at(r"u_tracker\.\w+")),
    ("template broadcast", True, either(both(starts_at(r"u_correlator\.broadcast_\w+"), ends_at(LANE + r"\w+")),
                                        ends_at(LANE + r"(template_hold|valid_pipe|first_pipe|last_pipe)"))),
    ("lane product", False, ends_at(LANE + r"(partial_low|partial_middle|partial_high|product)")),
    ("lane accumulator", False, ends_at(LANE + r"(acc_sum|acc_carry|result_out|result_carry)")),
    ("peak fit and divider", False, ends_at(FIT)),
    ("CORDIC", False, either(ends_at(r"u_rotator\.u_cordic\.\w+"),
                             both(starts_at(r"u_rotator\.u_cordic\.\w+"), ends_at(r"u_rotator\.\w+")))),
    ("average update", False, ends_at(r"u_average\.\w+")),
    ("other", False, lambda row: True),
]

# Register stages of each two-stage product: the registers that end each
# stage, and for later stages the registers where it starts.
PRODUCTS = [
    ("rotator multiplier0", [
        (r"u_rotator\.u_multiplier0\." + MULTIPLIER_PRODUCTS, None),
        (r"u_rotator\.u_multiplier0\.product_(re|im)", r"u_rotator\.u_multiplier0\." + MULTIPLIER_PRODUCTS)]),
    ("rotator multiplier1", [
        (r"u_rotator\.u_multiplier1\." + MULTIPLIER_PRODUCTS, None),
        (r"u_rotator\.u_multiplier1\.product_(re|im)", r"u_rotator\.u_multiplier1\." + MULTIPLIER_PRODUCTS)]),
    ("butterfly", [
        (r"u_fft\.u_butterfly\.(b[ri]_w[ri]_(high|low)|a_re_1|a_im_1|shift_1|conjugate_1)", None),
        (r"u_fft\.u_butterfly\.(product_re|product_im|a_re_2|a_im_2|shift_2)",
         r"u_fft\.u_butterfly\.(b[ri]_w[ri]_(high|low)|a_re_1|a_im_1|shift_1|conjugate_1)"),
        (r"u_fft\.u_butterfly\.(upper_re|upper_im|lower_re|lower_im|saturated)",
         r"u_fft\.u_butterfly\.(product_re|product_im|a_re_2|a_im_2|shift_2)")]),
    ("tracker multiplier", [
        (r"u_tracker\.partial_(low|middle|high)", None),
        (r"u_tracker\.product", r"u_tracker\.partial_(low|middle|high)")]),
    ("lane multiplier", [
        (LANE + r"partial_(low|middle|high)", None),
        (LANE + r"product", LANE + r"partial_(low|middle|high)")]),
]


def classify(row):
    for name, _, test in CLASSES:
        if test(row):
            return name
    fail(f"no class for {row['endpoint']}")


# -----------------------------------------------------------------------------
# Table reader
# -----------------------------------------------------------------------------

def number(text, kind, where, blank=False):
    if blank and text == "":
        return None
    try:
        return kind(text)
    except ValueError:
        fail(f"{where}: cannot read '{text}' as a number")


def read_table(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot open {path}: {error.strerror}")
    rows = []
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: header is not {','.join(COLUMNS)}")
        for fields in reader:
            where = f"{path} line {reader.line_num}"
            if len(fields) != len(COLUMNS):
                fail(f"{where}: {len(fields)} fields, expected {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            if row["check"] not in CHECKS:
                fail(f"{where}: check '{row['check']}' is not a setup check")
            if not row["endpoint"] or not row["startpoint"]:
                fail(f"{where}: no endpoint or startpoint")
            row["slack"] = number(row["slack"], float, where)
            row["cells"] = number(row["cells"], int, where)
            row["arrival"] = number(row["arrival"], float, where)
            row["capture_latency"] = number(row["capture_latency"], float, where, blank=True)
            row["launch_latency"] = number(row["launch_latency"], float, where, blank=True)
            row["unit"] = unit_of(row["endpoint"], row["startpoint"], where)
            row["class"] = classify(row)
            rows.append(row)
    if not rows:
        fail(f"{path}: no endpoints")
    return rows


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

def worst(rows):
    return min(rows, key=lambda row: row["slack"])


def path_text(row):
    return f"{row['startpoint']} -> {row['endpoint']}, {row['cells']} cells, arrival {row['arrival']:.3f}"


def class_table(rows, cell_delay):
    print("Failing setup endpoints by path class (worst slack over every row of the table)")
    print(f"{'class':<28} {'exp':<3} {'fail':>5} {'worst':>8} {'TNS':>9} {'cut ns':>7} {'cells':>5}  worst path")
    for name, expected, _ in CLASSES:
        members = [row for row in rows if row["class"] == name]
        if not members:
            print(f"{name:<28} {'yes' if expected else 'no':<3} {'':>5} {'':>8} {'':>9} {'':>7} {'':>5}  no endpoint in the table")
            continue
        failing = [row for row in members if row["slack"] < 0]
        bottom = worst(members)
        total = sum(row["slack"] for row in failing)
        cut = max(0.0, -bottom["slack"])
        cells = math.ceil(cut / cell_delay) if cut else 0
        print(f"{name:<28} {'yes' if expected else 'no':<3} {len(failing):>5} {bottom['slack']:>8.3f} {total:>9.2f} "
              f"{cut:>7.3f} {cells:>5}  {path_text(bottom)}")
    print()


def unit_table(rows, cell_delay):
    print("Failing setup endpoints by unit and class")
    print(f"{'unit':<22} {'class':<28} {'fail':>5} {'worst':>8} {'TNS':>9} {'cut ns':>7} {'cells':>5}")
    keys = sorted({(row["unit"], row["class"]) for row in rows if row["slack"] < 0})
    for unit, name in keys:
        failing = [row for row in rows if row["unit"] == unit and row["class"] == name and row["slack"] < 0]
        bottom = worst(failing)
        total = sum(row["slack"] for row in failing)
        print(f"{unit:<22} {name:<28} {len(failing):>5} {bottom['slack']:>8.3f} {total:>9.2f} "
              f"{-bottom['slack']:>7.3f} {math.ceil(-bottom['slack'] / cell_delay):>5}")
    print()
    print(f"{'unit':<22} {'fail':>5} {'worst':>8} {'TNS':>9}")
    for unit in sorted({row["unit"] for row in rows if row["slack"] < 0}):
        failing = [row for row in rows if row["unit"] == unit and row["slack"] < 0]
        print(f"{unit:<22} {len(failing):>5} {worst(failing)['slack']:>8.3f} {sum(row['slack'] for row in failing):>9.2f}")
    failing = [row for row in rows if row["slack"] < 0]
    if failing:
        print(f"{'all':<22} {len(failing):>5} {worst(failing)['slack']:>8.3f} {sum(row['slack'] for row in failing):>9.2f}")
    print()


def register_groups(rows):
    print("Failing register groups in each class (startpoint bus -> endpoint bus)")
    for name, _, _ in CLASSES:
        failing = [row for row in rows if row["class"] == name and row["slack"] < 0]
        if not failing:
            continue
        print(f"  {name}")
        groups = {}
        for row in failing:
            groups.setdefault((register(row["startpoint"]), register(row["endpoint"])), []).append(row)
        for (start, end), members in sorted(groups.items(), key=lambda item: worst(item[1])["slack"]):
            bottom = worst(members)
            print(f"    {bottom['slack']:>8.3f} {len(members):>4} endpoints {bottom['cells']:>3} cells  {start} -> {end}")
    print()


def stage_table(rows):
    print("Register stages of the two-stage products (worst path into each stage)")
    print(f"{'product':<22} {'stage':>5} {'ends':>5} {'fail':>5} {'worst':>8} {'cells':>5}  worst path")
    for product, stages in PRODUCTS:
        for number_of_stage, (end_pattern, start_pattern) in enumerate(stages, start=1):
            members = [row for row in rows if re.fullmatch(end_pattern, bus(row["endpoint"]))
                       and (start_pattern is None or re.fullmatch(start_pattern, bus(row["startpoint"])))]
            if not members:
                fail(f"{product} stage {number_of_stage}: no endpoint in the table, so its slack lies above the table's bound")
            bottom = worst(members)
            failing = sum(1 for row in members if row["slack"] < 0)
            print(f"{product:<22} {number_of_stage:>5} {len(members):>5} {failing:>5} {bottom['slack']:>8.3f} "
                  f"{bottom['cells']:>5}  {bottom['startpoint']} -> {bottom['endpoint']}")
    print()


def path_kind(row):
    for side in ("endpoint", "startpoint"):
        if is_port(row[side]):
            return "port " + bus(row[side])
    if row["group"] == "path delay":
        return "crossings"
    if row["check"] == "recovery":
        return "reset release"
    if is_macro_pin(row["startpoint"]):
        return "SRAM half-cycle reads"
    return "register to register"


def comparison(rows, reference_path):
    def key(row):
        return row["endpoint"], row["group"], row["check"]

    reference = {key(row): row for row in read_table(reference_path)}
    print(f"Slack lost against {reference_path}, endpoint by endpoint ('moved': the worst path starts elsewhere)")
    print(f"{'kind':<24} {'ends':>5} {'least':>8} {'most':>8} {'moved':>5}")
    kinds = {}
    missing = 0
    for row in rows:
        before = reference.get(key(row))
        if before is None:
            missing += 1
            continue
        entry = kinds.setdefault(path_kind(row), {"losses": [], "moved": 0})
        entry["losses"].append(before["slack"] - row["slack"])
        entry["moved"] += before["startpoint"] != row["startpoint"]
    for kind, entry in sorted(kinds.items()):
        losses = entry["losses"]
        print(f"{kind:<24} {len(losses):>5} {min(losses):>8.4f} {max(losses):>8.4f} {entry['moved']:>5}")
    if missing:
        print(f"{missing} endpoints of this table are not in the reference table")
    print()


def gate_table(path):
    columns = ["mode", "corner", "gate", "gate_arrival", "registers", "register_mean",
               "register_least", "register_most", "lead"]
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot open {path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle)
        if next(reader, None) != columns:
            fail(f"{path}: header is not {','.join(columns)}")
        gates = []
        for fields in reader:
            where = f"{path} line {reader.line_num}"
            if len(fields) != len(columns):
                fail(f"{where}: {len(fields)} fields, expected {len(columns)}")
            gate = dict(zip(columns, fields))
            for name in columns[3:]:
                gate[name] = number(gate[name], float, where)
            gates.append(gate)
    if not gates:
        fail(f"{path}: no clock gates")
    print(f"Clock gate lead over its own registers, {gates[0]['mode']} {gates[0]['corner']} (ns, midway between early and late)")
    print(f"{'gate':<44} {'gate':>6} {'regs':>5} {'mean':>6} {'least':>6} {'most':>6} {'lead':>6}")
    for gate in gates:
        print(f"{gate['gate']:<44} {gate['gate_arrival']:>6.3f} {int(gate['registers']):>5} {gate['register_mean']:>6.3f} "
              f"{gate['register_least']:>6.3f} {gate['register_most']:>6.3f} {gate['lead']:>6.3f}")
    leads = [gate["lead"] for gate in gates]
    mean = sum(leads) / len(leads)
    spread = math.sqrt(sum((lead - mean) ** 2 for lead in leads) / len(leads))
    print(f"lead over {len(leads)} gates: mean {mean:.3f}, standard deviation {spread:.3f}, "
          f"least {min(leads):.3f}, most {max(leads):.3f}")
    print()


def write_paths(rows, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        for name, _, _ in CLASSES:
            members = [row for row in rows if row["class"] == name]
            if members:
                bottom = worst(members)
                writer.writerow([name, bottom["startpoint"], bottom["endpoint"]])
        for product, stages in PRODUCTS:
            for number_of_stage, (end_pattern, start_pattern) in enumerate(stages, start=1):
                members = [row for row in rows if re.fullmatch(end_pattern, bus(row["endpoint"]))
                           and (start_pattern is None or re.fullmatch(start_pattern, bus(row["startpoint"])))]
                if members:
                    bottom = worst(members)
                    writer.writerow([f"{product} stage {number_of_stage}", bottom["startpoint"], bottom["endpoint"]])

        # The worst row into a product register can start at the conjugate
        # select, which hides the sum of the real products behind it.
        for multiplier in ("u_multiplier0", "u_multiplier1"):
            starts = " ".join(f"u_rotator.{multiplier}.{name}*/Q" for name in ("re_re", "im_im", "im_re", "re_im"))
            writer.writerow([f"rotator {multiplier[2:]} stage 2 from the real products", starts,
                             f"u_rotator.{multiplier}.product_*/D"])


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Setup endpoints of a re-timed layout by unit and path class.")
    parser.add_argument("table", help="setup table of the re-timing script")
    parser.add_argument("--reference", help="setup table of the same layout under other constraints")
    parser.add_argument("--paths", help="write the worst path of each class and stage, for a full report")
    parser.add_argument("--gates", help="clock gate table of the re-timing script")
    parser.add_argument("--cell-delay", type=float, default=0.6, help="ns a cell, to size the cuts")
    arguments = parser.parse_args()

    rows = read_table(arguments.table)
    modes = {(row["mode"], row["corner"]) for row in rows}
    if len(modes) != 1:
        fail(f"{arguments.table} holds more than one mode and corner")
    mode, corner = modes.pop()
    failing = [row for row in rows if row["slack"] < 0]
    print(f"{arguments.table}: mode {mode}, corner {corner}, {len(rows)} endpoints, {len(failing)} failing")
    print()

    class_table(rows, arguments.cell_delay)
    unit_table(rows, arguments.cell_delay)
    stage_table(rows)
    register_groups(rows)
    if arguments.gates:
        gate_table(arguments.gates)
    if arguments.reference:
        comparison(rows, arguments.reference)
    if arguments.paths:
        write_paths(rows, arguments.paths)


if __name__ == "__main__":
    main()
