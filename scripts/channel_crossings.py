# =============================================================================
# channel_crossings.py : nets across a vertical cut, by unit
# =============================================================================

import argparse
import collections
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="*", default=[])
parser.add_argument("--cut", type=float, default=950.0, help="x of the cut in um")
parser.add_argument("--top", type=int, default=25)
args = parser.parse_args()

db = odb.dbDatabase.create()
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
for lef in [os.path.join(platform, "sky130_fd_sc_hd.tlef"),
            os.path.join(platform, "sky130_fd_sc_hd_merged.lef")] + args.lef:
    odb.read_lef(db, lef)
chip = odb.read_def(db.getTech(), args.def_file)
if chip is None:
    sys.exit(f"channel_crossings: cannot read {args.def_file}")
block = chip.getBlock()
scale = block.getDbUnitsPerMicron()
cut = args.cut * scale

# Unit of each cell
# Register and macro names keep their unit. Other cells take the unit that
# most of their neighbours have, over a few rounds.
def unit_of_name(name):
    name = name.replace("\\", "")
    match = re.match(r"(u_[a-z0-9_]+?)(_clk\d_buffer\d+)?[./]", name + ".")
    return match.group(1) if match else None

unit = {}
neighbours = collections.defaultdict(list)
for inst in block.getInsts():
    if inst.getMaster().getName().startswith(("sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__fill",
                                              "sky130_fd_sc_hd__decap", "sky130_ef_sc_hd__decap")):
        continue
    named = unit_of_name(inst.getName())
    if named:
        unit[inst.getName()] = named

signal_nets = [net for net in block.getNets()
               if net.getSigType() not in ("POWER", "GROUND", "CLOCK")]
for net in signal_nets:
    insts = [iterm.getInst().getName() for iterm in net.getITerms()]
    if 1 < len(insts) <= 16:
        for name in insts:
            neighbours[name].extend(other for other in insts if other != name)

for round_ in range(12):
    updates = {}
    for name, others in neighbours.items():
        if name in unit and unit_of_name(name):
            continue
        votes = collections.Counter(unit[other] for other in others if other in unit)
        if votes:
            updates[name] = votes.most_common(1)[0][0]
    unit.update(updates)

# Nets across the cut
pairs = collections.Counter()
drivers = collections.Counter()
loads = collections.Counter()
total = 0
for net in signal_nets:
    xs = []
    driver = None
    sinks = []
    for iterm in net.getITerms():
        ok, x, y = iterm.getAvgXY()
        if not ok:
            x, y = iterm.getInst().getLocation()
        xs.append(x)
        if iterm.isOutputSignal():
            driver = iterm.getInst().getName()
        else:
            sinks.append(iterm.getInst().getName())
    for bterm in net.getBTerms():
        ok, x, y = bterm.getFirstPinLocation()
        if ok:
            xs.append(x)
        if bterm.getIoType() == "INPUT":
            driver = "port"
        else:
            sinks.append("port")
    if not xs or min(xs) >= cut or max(xs) <= cut:
        continue
    total += 1
    source = "port" if driver == "port" else unit.get(driver, "?")
    sink_units = collections.Counter("port" if s == "port" else unit.get(s, "?") for s in sinks)
    sink = sink_units.most_common(1)[0][0] if sink_units else "-"
    pairs[(source, sink)] += 1
    drivers[source] += 1
    loads[sink] += 1

print(f"nets across x = {args.cut:.0f} um: {total}")
print()
print(f"{'driver unit':<20} {'nets':>6}")
for name, count in drivers.most_common(args.top):
    print(f"{name:<20} {count:>6}")
print()
print(f"{'load unit':<20} {'nets':>6}")
for name, count in loads.most_common(args.top):
    print(f"{name:<20} {count:>6}")
print()
print(f"{'driver unit':<20} {'load unit':<20} {'nets':>6}")
for (source, sink), count in pairs.most_common(args.top):
    print(f"{source:<20} {sink:<20} {count:>6}")

# Spread of each unit
print()
print(f"{'unit':<20} {'cells':>6} {'x10':>7} {'x50':>7} {'x90':>7} {'y10':>7} {'y50':>7} {'y90':>7}")
spread = collections.defaultdict(list)
for inst in block.getInsts():
    name = inst.getName()
    if name in unit and not inst.getMaster().isBlock():
        x, y = inst.getLocation()
        spread[unit[name]].append((x / scale, y / scale))
for name, points in sorted(spread.items(), key=lambda item: -len(item[1])):
    if len(points) < 20:
        continue
    xs = sorted(p[0] for p in points)
    ys = sorted(p[1] for p in points)
    at = lambda values, q: values[int(q * (len(values) - 1))]
    print(f"{name:<20} {len(points):>6} {at(xs, .1):>7.0f} {at(xs, .5):>7.0f} {at(xs, .9):>7.0f} "
          f"{at(ys, .1):>7.0f} {at(ys, .5):>7.0f} {at(ys, .9):>7.0f}")
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        print(f"macro {inst.getName():<28} x {box.xMin()/scale:7.0f} {box.xMax()/scale:7.0f}  y {box.yMin()/scale:7.0f} {box.yMax()/scale:7.0f}")
