#!/usr/bin/env python3
# =============================================================================
# clock_power_domains.py : clock power by gated domain, per layout
# =============================================================================

import argparse
import collections
import json
import os
import re
import sys

COLUMNS = ["kind", "instance", "cell", "role", "domain", "depth", "internal_w", "switching_w",
           "leakage_w", "clock_pin_w", "density", "duty", "leaves", "cells"]
NUMBERS = ["depth", "internal_w", "switching_w", "leakage_w", "clock_pin_w", "density", "duty",
           "leaves", "cells"]
KINDS = ("inst", "pin", "gate", "gate_clk", "root")
CELL_PREFIX = "sky130_fd_sc_hd__"
GATE_SUFFIX = re.compile(r"(\.u)?_clock_gate\.u_cell$")
BENCH_LINE = re.compile(r"^run workload: (\d+) estimates")
FREE_NAMES = {"core_clk": "free core_clk", "ring_clk": "free ring_clk"}

# The sum of the tree must come out as sign-off's clock figure. A larger gap
# means that the trace missed or added cells.
MATCH_TOLERANCE = 0.005


def fail(reason):
    print(f"clock_power_domains: FAIL ({reason})")
    sys.exit(1)


def unit_of(gate):
    unit = GATE_SUFFIX.sub("", gate)
    if unit == gate:
        fail(f"clock gate {gate} does not follow the wrapper's naming")
    return unit


def read_rows(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or fields[0] not in KINDS:
                fail(f"{path}:{number}: unreadable line")
            row = dict(zip(COLUMNS, fields))
            try:
                for name in NUMBERS:
                    row[name] = float(row[name])
            except ValueError:
                fail(f"{path}:{number}: {name} is not a number")
            rows.append(row)
    if not rows:
        fail(f"{path} holds no rows")
    return rows


def read_run(folder):
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        fail(f"no file {report}")
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    for name in ("clock_power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{report} has no figure {name}")
    bench = os.path.join(folder, "activity", "run.log")
    if not os.path.isfile(bench):
        fail(f"no file {bench}")
    bursts = None
    with open(bench) as handle:
        for line in handle:
            match = BENCH_LINE.match(line)
            if match:
                bursts = int(match.group(1))
    if not bursts:
        fail(f"{bench} gives no estimate count of the workload")
    return figures["clock_power_mw"], figures["workload_ns"], bursts


# -----------------------------------------------------------------------------
# One layout
# -----------------------------------------------------------------------------

def summarize(name, rows, signoff_mw, window_ns, bursts, period_ns):
    roots = {row["instance"]: row for row in rows if row["kind"] == "root"}
    if "core_clk" not in roots or roots["core_clk"]["density"] <= 0:
        fail(f"{name}: no toggle rate at core_clk")
    gates = {row["instance"]: row for row in rows if row["kind"] == "gate"}
    if not gates:
        fail(f"{name}: no clock gate")

    domains = collections.OrderedDict()
    for label in list(FREE_NAMES) + sorted(gates):
        domains[label] = collections.Counter()

    cells = collections.defaultdict(lambda: [0, 0.0])
    for row in rows:
        if row["kind"] != "inst":
            if row["kind"] == "pin" and row["role"] == "macro":
                domains[row["domain"]]["macro_pins"] += 1
            continue
        # A gate cell switches at its own output's rate, so it is counted
        # with the domain below it.
        label = row["instance"] if row["role"] == "gate" else row["domain"]
        if label not in domains:
            fail(f"{name}: {row['instance']} lies in unknown domain {label}")
        domain = domains[label]
        power = (row["internal_w"] + row["switching_w"] + row["leakage_w"]) * 1e3
        if row["role"] in ("tree", "gate"):
            domain["tree_mw"] += power
            domain["tree_cells"] += row["role"] == "tree"
            domain["leaf_drivers"] += row["leaves"] > 0
            domain["leaf_mw"] += power if row["leaves"] > 0 else 0.0
            group = {"core_clk": "free", "ring_clk": "ring"}.get(label, "gated")
            cell = row["cell"].replace(CELL_PREFIX, "")
            cells[(group, cell)][0] += 1
            cells[(group, cell)][1] += power
        elif row["role"] == "register":
            domain["registers"] += 1
            domain["pin_mw"] += row["clock_pin_w"] * 1e3
        elif row["role"] != "diode":
            fail(f"{name}: {row['instance']} has unknown role {row['role']}")

    tree_mw = sum(domain["tree_mw"] for domain in domains.values())
    if tree_mw <= 0:
        fail(f"{name}: the clock tree draws no power")
    if abs(tree_mw - signoff_mw) > MATCH_TOLERANCE * signoff_mw:
        fail(f"{name}: the tree sums to {tree_mw:.3f} mW against sign-off's {signoff_mw:.3f} mW")

    window_cycles = window_ns / period_ns
    result = collections.OrderedDict()
    for label, domain in domains.items():
        if label in FREE_NAMES:
            root = roots.get(label)
            if root is None or root["density"] <= 0:
                fail(f"{name}: no toggle rate at {label}")
            unit, clock_duty, enable_duty = FREE_NAMES[label], 1.0, 1.0
            if label == "ring_clk":
                clock_duty = root["density"] / roots["core_clk"]["density"]
        else:
            gate = gates[label]
            unit = unit_of(label)
            clock_duty = gate["density"] / roots["core_clk"]["density"]
            enable_duty = gate["duty"]
        total_mw = domain["tree_mw"] + domain["pin_mw"]
        result[unit] = {
            "gate": label,
            "enable_duty": enable_duty,
            "clock_duty": clock_duty,
            "open_cycles": None if label == "ring_clk" else clock_duty * window_cycles / bursts,
            "registers": domain["registers"],
            "macro_pins": domain["macro_pins"],
            "tree_cells": domain["tree_cells"],
            "leaf_drivers": domain["leaf_drivers"],
            "tree_mw": domain["tree_mw"],
            "leaf_mw": domain["leaf_mw"],
            "pin_mw": domain["pin_mw"],
            "total_mw": total_mw,
            "tree_nj": domain["tree_mw"] * 1e-3 * window_ns / bursts,
            "energy_nj": total_mw * 1e-3 * window_ns / bursts,
        }
    return {"name": name, "domains": result, "tree_mw": tree_mw, "signoff_mw": signoff_mw,
            "window_ns": window_ns, "bursts": bursts, "cells": cells}


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def cycles(value, sign=""):
    if value is None:
        return "--"
    return f"{round(value) or 0:{sign},d}"


def table(header, lines):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)), rule]
    for line in lines:
        out.append("  ".join(str(item).ljust(width) for item, width in zip(line, widths)))
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="clock power by gated domain")
    parser.add_argument("--layout", nargs=3, action="append", required=True,
                        metavar=("NAME", "DOMAINS_TSV", "SIGNOFF_RUN"))
    parser.add_argument("--period-ns", type=float, default=12.5)
    parser.add_argument("--out", help="domain table as TSV")
    args = parser.parse_args()

    layouts = []
    for name, path, run in args.layout:
        signoff_mw, window_ns, bursts = read_run(run)
        layouts.append(summarize(name, read_rows(path), signoff_mw, window_ns, bursts, args.period_ns))

    units = list(layouts[0]["domains"])
    for layout in layouts[1:]:
        if list(layout["domains"]) != units:
            fail(f"{layout['name']} has other domains than {layouts[0]['name']}")

    # Per layout
    for layout in layouts:
        print(f"{layout['name']}: tree {layout['tree_mw']:.3f} mW (sign-off clock figure "
              f"{layout['signoff_mw']:.3f} mW), window {layout['window_ns'] / args.period_ns:,.0f} "
              f"cycles, {layout['bursts']} bursts")
        lines = []
        for unit, domain in layout["domains"].items():
            lines.append([unit, f"{domain['enable_duty']:.4f}", f"{domain['clock_duty']:.4f}",
                          cycles(domain["open_cycles"]), domain["registers"], domain["tree_cells"],
                          domain["leaf_drivers"], f"{domain['tree_mw']:.3f}", f"{domain['pin_mw']:.3f}",
                          f"{domain['total_mw']:.3f}", f"{domain['tree_nj']:.1f}", f"{domain['energy_nj']:.1f}"])
        keys = ("registers", "tree_cells", "leaf_drivers", "tree_mw", "pin_mw", "total_mw", "tree_nj", "energy_nj")
        sums = [sum(domain[key] for domain in layout["domains"].values()) for key in keys]
        lines.append(["sum", "", "", "", sums[0], sums[1], sums[2], f"{sums[3]:.3f}", f"{sums[4]:.3f}",
                      f"{sums[5]:.3f}", f"{sums[6]:.1f}", f"{sums[7]:.1f}"])
        print(table(["Unit", "Enable", "Clock duty", "Cycles/burst", "Registers", "Tree cells", "Leaf drivers",
                     "Tree mW", "Reg. pins mW", "Total mW", "Tree nJ/burst", "Total nJ/burst"], lines))
        print()

    # Against the first layout
    base = layouts[0]
    for layout in layouts[1:]:
        print(f"{layout['name']} against {base['name']}, and {layout['name']} at {base['name']}'s clock duty")
        lines = []
        totals = collections.Counter()
        for unit in units:
            old, new = base["domains"][unit], layout["domains"][unit]
            scale = old["clock_duty"] / new["clock_duty"] if new["clock_duty"] > 0 else 0.0
            at_base = new["tree_mw"] * scale
            totals["old"] += old["tree_mw"]
            totals["new"] += new["tree_mw"]
            totals["at_base"] += at_base
            change = None
            if new["open_cycles"] is not None:
                change = new["open_cycles"] - old["open_cycles"]
            lines.append([unit, cycles(change, "+"),
                          f"{new['registers'] - old['registers']:+d}", f"{new['tree_cells'] - old['tree_cells']:+d}",
                          f"{old['tree_mw']:.3f}", f"{new['tree_mw']:.3f}", f"{new['tree_mw'] - old['tree_mw']:+.3f}",
                          f"{at_base:.3f}", f"{new['pin_mw'] - old['pin_mw']:+.3f}",
                          f"{new['tree_nj'] - old['tree_nj']:+.1f}", f"{new['energy_nj'] - old['energy_nj']:+.1f}"])
        lines.append(["sum", "", "", "", f"{totals['old']:.3f}", f"{totals['new']:.3f}",
                      f"{totals['new'] - totals['old']:+.3f}", f"{totals['at_base']:.3f}", "", "", ""])
        print(table(["Unit", "Cycles/burst", "Registers", "Tree cells", f"Tree {base['name']}",
                     f"Tree {layout['name']}", "Change mW", f"At {base['name']} duty",
                     "Reg. pins mW", "Tree nJ/burst", "Total nJ/burst"], lines))
        print()

    # Trunk and leaves of the free tree
    lines = []
    for layout in layouts:
        free = layout["domains"][FREE_NAMES["core_clk"]]
        lines.append([layout["name"], free["tree_cells"] - free["leaf_drivers"],
                      f"{free['tree_mw'] - free['leaf_mw']:.3f}", free["leaf_drivers"], f"{free['leaf_mw']:.3f}",
                      free["registers"], free["macro_pins"]])
    print("Free core_clk tree, trunk cells and leaf drivers (cells that drive register or macro clock pins)")
    print(table(["Layout", "Trunk cells", "Trunk mW", "Leaf drivers", "Leaf mW", "Registers", "Macro pins"], lines))
    print()

    # Tree cells by kind
    kinds = sorted({key for layout in layouts for key in layout["cells"]},
                   key=lambda key: -max(layout["cells"].get(key, [0, 0.0])[1] for layout in layouts))
    lines = []
    for group, cell in kinds:
        line = [group, cell]
        for layout in layouts:
            count, power = layout["cells"].get((group, cell), [0, 0.0])
            line += [count, f"{power:.3f}"]
        lines.append(line)
    header = ["Tree", "Cell"]
    for layout in layouts:
        header += [f"{layout['name']} cells", f"{layout['name']} mW"]
    print("Clock tree cells by kind, gate cells included")
    print(table(header, lines))

    if args.out:
        with open(args.out, "w") as handle:
            keys = list(next(iter(base["domains"].values())))
            handle.write("\t".join(["layout", "unit"] + keys) + "\n")
            for layout in layouts:
                for unit, domain in layout["domains"].items():
                    handle.write("\t".join([layout["name"], unit] + [str(domain[key]) for key in keys]) + "\n")


if __name__ == "__main__":
    main()
