# =============================================================================
# cell_kinds.py : placed standard cells of a layout by kind
# =============================================================================

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("netlist", help="synthesized netlist")
args = parser.parse_args()


def plain(name):
    return name.replace("\\", "")


synthesized = set()
for match in re.finditer(r"^\s*sky130_fd_sc_hd__\w+\s+(\S+)\s*\(", open(args.netlist).read(), re.M):
    synthesized.add(plain(match.group(1)))
if not synthesized:
    sys.exit(f"cell_kinds: no cells in {args.netlist}")

# Components and the drivers of clock nets
masters = {}
clock_drivers = set()
section = None
net_pins = []
net_is_clock = False
for line in open(args.def_file):
    if line.startswith("COMPONENTS"):
        section = "components"
        continue
    if line.startswith("NETS"):
        section = "nets"
        continue
    if line.startswith("END "):
        section = None
        continue
    if section == "components":
        match = re.match(r"\s*- (\S+) (\S+)", line)
        if match:
            masters[plain(match.group(1))] = match.group(2)
    elif section == "nets":
        if re.match(r"\s*- ", line):
            net_pins = []
            net_is_clock = False
        net_pins += re.findall(r"\( (\S+) (\S+) \)", line)
        if "USE CLOCK" in line:
            net_is_clock = True
        if line.rstrip().endswith(";") and net_is_clock:
            for inst, pin in net_pins:
                if pin in ("X", "Y", "GCLK"):
                    clock_drivers.add(plain(inst))
if not masters:
    sys.exit(f"cell_kinds: no components in {args.def_file}")

BUFFER = re.compile(r"__(clk)?(buf|inv|bufinv|dlygate|dlymetal|clkdlybuf)")
kinds = collections.Counter()
for name, master in masters.items():
    if not master.startswith("sky130_fd_sc_hd__"):
        continue
    if re.search(r"__(tapvpwrvgnd|fill|decap)", master):
        continue
    if name.startswith("spare_"):
        kind = "spares"
    elif re.search(r"__conb_1$", master):
        kind = "ties"
    elif re.search(r"__diode_", master):
        kind = "antenna diodes"
    elif re.search(r"__s?dlclkp_", master):
        kind = "clock gates"
    elif name in clock_drivers and BUFFER.search(master):
        kind = "clock buffers"
    elif name in synthesized:
        kind = "logic from synthesis"
    elif name.startswith("hold") and BUFFER.search(master):
        kind = "hold buffers"
    elif BUFFER.search(master):
        kind = "other repair buffers"
    else:
        kind = "logic rebuilt by repair"
    kinds[kind] += 1

order = ["logic from synthesis", "logic rebuilt by repair", "clock gates", "clock buffers",
         "hold buffers", "other repair buffers", "ties", "antenna diodes", "spares"]
total = sum(kinds.values())
print(f"{'Kind':<26} {'Cells':>7}")
for kind in order:
    print(f"{kind:<26} {kinds[kind]:>7}")
print(f"{'total':<26} {total:>7}")
