# =============================================================================
# check_floorplan.py : floorplan and scan rules on the placed design
# =============================================================================

import argparse
import fnmatch
import math
import os
import re
import sys

import odb

PIN_SIDES = [
    ("adc_", "west"), ("core_clk", "west"), ("core_rst_n", "west"),
    ("spec_", "east"), ("est_", "south"), ("ring_", "north"), ("scan_", "north"),
]
NORTH_ROW = ["u_capture_ram", "u_table_ram", "u_avg_re_ram"]
SOUTH_ROW = ["u_template_ram", "u_fft0_ram", "u_fft1_ram", "u_avg_im_ram"]
CLOCK_PORTS = {"core_clk", "ring_clk"}
PASS_THROUGH = re.compile(r"__(clk)?(buf|inv|dlygate|dlymetal)")


class Report:
    def __init__(self):
        self.misses = 0

    def rule(self, name, passed, figure):
        print(f"{'PASS' if passed else 'MISS'}  {name:<22} {figure}")
        if not passed:
            self.misses += 1


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def load(def_file, lefs):
    db = odb.dbDatabase.create()
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
    for lef in [os.path.join(platform, "sky130_fd_sc_hd.tlef"),
                os.path.join(platform, "sky130_fd_sc_hd_merged.lef")] + lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_file)
    if chip is None:
        sys.exit(f"check_floorplan: cannot read {def_file}")
    return chip.getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def macro_rows(block):
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            wrapper = inst.getName().split(".")[0]
            macros[wrapper] = inst
    return macros


# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

def check_outline(block, settings, report):
    core = block.getCoreArea()
    width, height = um(block, core.dx()), um(block, core.dy())
    aspect = width / height
    report.rule("outline", abs(aspect - 1.6) < 0.02 and width > height,
                f"core {width:.1f} x {height:.1f} um, {aspect:.3f}:1")

    macro_area = 0.0
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        elif master.getType() not in ("CORE_SPACER", "CORE_ANTENNACELL") and "decap" not in master.getName():
            cell_area += area
    free = width * height - macro_area
    low, high = (float(v) for v in settings["DCC_PLACED_UTILIZATION"].split())
    share = 100 * cell_area / free
    report.rule("utilization", low <= share <= high,
                f"{share:.1f}% ({cell_area:.0f} um2 of cells in {free:.0f} um2), band {low:g} to {high:g}%")


# -----------------------------------------------------------------------------
# Macros, halos and blockages
# -----------------------------------------------------------------------------

def check_macros(block, settings, report):
    macros = macro_rows(block)
    core = block.getCoreArea()
    strip = float(settings["DCC_MACRO_STRIP"])
    expected = NORTH_ROW + SOUTH_ROW
    report.rule("macro count", sorted(macros) == sorted(expected),
                f"{len(macros)} macros: {' '.join(sorted(macros))}")
    if sorted(macros) != sorted(expected):
        return macros

    middle = (core.yMin() + core.yMax()) / 2
    faults = []
    for row, orient, north in ((NORTH_ROW, "R0", True), (SOUTH_ROW, "R90", False)):
        previous = None
        for wrapper in row:
            inst = macros[wrapper]
            box = inst.getBBox()
            if inst.getOrient() != orient:
                faults.append(f"{wrapper} is {inst.getOrient()}")
            if (box.yMin() > middle) != north:
                faults.append(f"{wrapper} is in the wrong row")
            if previous is not None and box.xMin() < previous.xMax():
                faults.append(f"{wrapper} is not east of its west neighbour")
            gap = (core.yMax() - box.yMax()) if north else (box.yMin() - core.yMin())
            if um(block, gap) < strip - 0.25:
                faults.append(f"{wrapper} leaves {um(block, gap):.1f} um to the core edge")
            if inst.getPlacementStatus() != "FIRM":
                faults.append(f"{wrapper} is {inst.getPlacementStatus()}, not fixed")
            previous = box
    west = macros[NORTH_ROW[0]].getBBox().xMin(), macros[SOUTH_ROW[0]].getBBox().xMin()
    east = macros[NORTH_ROW[-1]].getBBox().xMax(), macros[SOUTH_ROW[-1]].getBBox().xMax()
    if um(block, min(west) - core.xMin()) < strip - 0.25 or um(block, core.xMax() - max(east)) < strip - 0.25:
        faults.append("an end strip is narrower than the outer strip")
    report.rule("macro rows", not faults,
                "; ".join(faults) or "north R0 capture table avg_re, south R90 template fft0 fft1 avg_im")

    tops = [um(block, macros[w].getBBox().yMax()) for w in expected]
    offsets = [round(top - 6.9 * math.floor(top / 6.9), 2) for top in tops]
    report.rule("macro top edges", all(abs(o - 0.8) < 0.05 for o in offsets),
                f"offsets above a 6.9 um multiple: {sorted(set(offsets))}")
    return macros


def check_keepouts(block, settings, macros, report):
    halo = float(settings["DCC_MACRO_HALO"])
    dbu = block.getDbUnitsPerMicron()
    short = []
    zones = []
    for wrapper, inst in macros.items():
        box = inst.getHalo()
        if box is None or min(box.xMin(), box.yMin(), box.xMax(), box.yMax()) < round(halo * dbu):
            short.append(wrapper)
        outline = inst.getBBox()
        margin = round(halo * dbu)
        zones.append((outline.xMin() - margin, outline.yMin() - margin,
                      outline.xMax() + margin, outline.yMax() + margin))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders += 1
                break
    report.rule("halos", not short and intruders == 0,
                f"{halo:g} um on every macro{' except ' + ' '.join(short) if short else ''}, "
                f"{intruders} cells inside")

    mouths = [b for b in block.getBlockages() if b.isSoft() or b.getMaxDensity() > 0]
    expected = len(NORTH_ROW) - 1 + len(SOUTH_ROW) - 1
    report.rule("channel mouths", len(mouths) == expected,
                f"{len(mouths)} soft or partial blockages, expected {expected}")


# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

def side_of(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    distances = {
        "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def check_pins(block, macros, report):
    wrong = []
    unplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if bterm.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
            unplaced.append(name)
            continue
        want = next((side for prefix, side in PIN_SIDES if name.startswith(prefix)), None)
        if want is None or side_of(block, bterm) != want:
            wrong.append(f"{name} on {side_of(block, bterm)}")
    report.rule("pin sides", not wrong and not unplaced,
                f"{len(block.getBTerms())} ports; " + ("; ".join((wrong + unplaced)[:6]) or "every prefix on its edge"))

    if set(NORTH_ROW) <= set(macros):
        stray = []
        for prefix, west, east in (("ring_", "u_capture_ram", "u_table_ram"),
                                   ("scan_", "u_table_ram", "u_avg_re_ram")):
            low, high = macros[west].getBBox().xMax(), macros[east].getBBox().xMin()
            for bterm in block.getBTerms():
                if bterm.getName().startswith(prefix):
                    box = bterm.getBBox()
                    if not (low <= box.xMin() and box.xMax() <= high):
                        stray.append(bterm.getName())
        report.rule("north pin gaps", not stray,
                    "; ".join(stray[:6]) or "ring pins over capture-table, scan pins over table-avg_re")


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(iterm):
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        ports = net.getBTerms()
        if ports:
            return ports[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if "dlclkp" in master:
            iterm = inst.findITerm("CLK")
        elif PASS_THROUGH.search(master):
            iterm = inst.findITerm("A")
        else:
            return None
    return None


def scan_loads(net):
    loads, seen, frontier = [], set(), [net]
    while frontier:
        current = frontier.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SCD":
                loads.append(inst)
            elif PASS_THROUGH.search(inst.getMaster().getName()) and pin == "A":
                output = inst.findITerm("X") or inst.findITerm("Y")
                if output is not None and output.getNet() is not None:
                    frontier.append(output.getNet())
        for bterm in current.getBTerms():
            loads.append(bterm)
    return loads


def check_scan(block, settings, report):
    scan_flop = re.compile(r"^sky130_fd_sc_hd__se?df")
    plain_flop = re.compile(r"^sky130_fd_sc_hd__e?df")
    flops = [i for i in block.getInsts() if scan_flop.match(i.getMaster().getName())]
    plain = [i.getName() for i in block.getInsts() if plain_flop.match(i.getMaster().getName())]
    report.rule("scan flops", not plain, f"{len(flops)} scan flops, {len(plain)} plain flops")

    core_chains = int(settings["DCC_CORE_CHAINS"])
    stages = settings["DCC_SYNC_STAGES"].split()
    chains = []
    faults = []
    for bterm in sorted(block.getBTerms(), key=lambda b: b.getName()):
        match = re.match(r"scan_in\[(\d+)\]$", bterm.getName())
        if not match:
            continue
        index = int(match.group(1))
        members, clocks, net = [], set(), bterm.getNet()
        end = None
        while net is not None and len(members) <= len(flops):
            loads = scan_loads(net)
            flop_loads = [load for load in loads if isinstance(load, odb.dbInst)]
            ports = [load.getName() for load in loads if isinstance(load, odb.dbBTerm)]
            if ports:
                end = f"scan_out[{index}]" if f"scan_out[{index}]" in ports else ports[0]
            if len(flop_loads) != 1:
                if flop_loads:
                    faults.append(f"chain {index} forks after {len(members)} flops")
                break
            flop = flop_loads[0]
            members.append(flop)
            clocks.add(clock_port(flop.findITerm("CLK")))
            net = flop.findITerm("Q").getNet()
        chains.append((index, members, clocks, end))

    stitched = sum(len(members) for _, members, _, _ in chains)
    lengths = []
    for index, members, clocks, end in chains:
        want_clock = "ring_clk" if index == core_chains else "core_clk"
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {end}")
        if clocks != {want_clock}:
            faults.append(f"chain {index} has clocks {sorted(str(c) for c in clocks)}")
        if members and any(fnmatch.fnmatch(members[-1].getName(), p) for p in stages):
            faults.append(f"chain {index} ends on synchronizer stage {members[-1].getName()}")
        lengths.append(len(members))
    report.rule("scan chains", len(chains) == core_chains + 1 and not faults,
                f"{len(chains)} chains of {lengths} flops" + ("; " + "; ".join(faults[:4]) if faults else ""))
    report.rule("scan coverage", stitched == len(flops), f"{stitched} of {len(flops)} scan flops on a chain")

    clock_faults = [i.getName() for i in flops if clock_port(i.findITerm("CLK")) not in CLOCK_PORTS]
    report.rule("flop clocks", not clock_faults,
                f"{len(clock_faults)} flops with no clock port" + (f", such as {clock_faults[0]}" if clock_faults else ""))

    enabled = 0
    for inst in flops:
        iterm = inst.findITerm("SCE")
        net = iterm.getNet() if iterm is not None else None
        for _ in range(64):
            if net is None or net.getBTerms():
                break
            driver = driver_of(net)
            if driver is None or not PASS_THROUGH.search(driver.getInst().getMaster().getName()):
                net = None
                break
            net = driver.getInst().findITerm("A").getNet()
        if net is not None and "scan_en" in [b.getName() for b in net.getBTerms()]:
            enabled += 1
    report.rule("scan enable", enabled == len(flops), f"{enabled} of {len(flops)} SCE pins reach scan_en")


# -----------------------------------------------------------------------------
# Layers and supply
# -----------------------------------------------------------------------------

def check_layers(block, settings, report):
    top = settings.get("MAX_ROUTING_LAYER")
    high_pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            if any(box.getTechLayer().getRoutingLevel() > 4 for box in pin.getBoxes()):
                high_pins.append(bterm.getName())
    stray = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer().getRoutingLevel() > 4:
                    stray.add(net.getName())
    report.rule("routing layers", top == "met4" and not high_pins and not stray,
                f"MAX_ROUTING_LAYER {top}, {len(high_pins)} signal pins and {len(stray)} signal nets above met4")


def check_supply(block, macros, report):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getName() not in ("VPWR", "VGND"):
                    loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    report.rule("supply pins", not loose, f"{len(loose)} supply pins off VPWR and VGND"
                + (f", such as {loose[0]}" if loose else ""))

    covered, bars = 0, 0
    for wrapper in SOUTH_ROW:
        inst = macros.get(wrapper)
        if inst is None:
            continue
        for pin, net_name in (("vccd1", "VPWR"), ("vssd1", "VGND")):
            net = block.findNet(net_name)
            for layer, rect in inst.findITerm(pin).getGeometries():
                if layer.getName() != "met4":
                    continue
                bars += 1
                if strap_with_vias(net, rect):
                    covered += 1
    report.rule("south bar straps", bars > 0 and covered == bars,
                f"{covered} of {bars} south supply bars under a met5 strap with vias")


def strap_with_vias(net, bar):
    middle = (bar.yMin() + bar.yMax()) // 2
    strap = vias = False
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.yMin() > middle or box.yMax() < middle:
                continue
            if box.xMax() < bar.xMin() or box.xMin() > bar.xMax():
                continue
            if box.isVia():
                via = box.getTechVia()
                if via is not None and via.getName().startswith("M4M5"):
                    vias = True
            elif box.getTechLayer().getName() == "met5" and box.xMin() <= bar.xMin() and box.xMax() >= bar.xMax():
                strap = True
    return strap and vias


# -----------------------------------------------------------------------------
# Spares
# -----------------------------------------------------------------------------

def check_spares(block, settings, report):
    reach = float(settings["DCC_SPARE_REACH"])
    dbu = block.getDbUnitsPerMicron()
    cells = [i for i in block.getInsts() if not i.getMaster().isBlock()]
    spares = [i for i in cells if re.match(r"spare_\d+_", i.getName())]
    members = {}
    for inst in spares:
        box = inst.getBBox()
        members.setdefault(inst.getName().split("_")[1], []).append(
            ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    sets = list(members)
    centres = [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for points in members.values()]
    worst = 0.0
    for row in block.getRows()[::4]:
        box = row.getBBox()
        for x in range(box.xMin(), box.xMax() + 1, 10 * dbu):
            nearest = min((math.hypot(x - cx, box.yMin() - cy) for cx, cy in centres), default=math.inf)
            worst = max(worst, nearest)
    share = 100 * len(spares) / max(1, len(cells))
    report.rule("spare sets", sets and um(block, worst) <= reach,
                f"{len(sets)} sets, {len(spares)} cells ({share:.1f}% of cells), "
                f"farthest site {um(block, worst):.1f} um, limit {reach:g} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    block = load(args.def_file, args.lef)
    report = Report()

    check_outline(block, settings, report)
    macros = check_macros(block, settings, report)
    check_keepouts(block, settings, macros, report)
    check_pins(block, macros, report)
    check_scan(block, settings, report)
    check_layers(block, settings, report)
    check_supply(block, macros, report)
    check_spares(block, settings, report)

    print(f"{report.misses} rules missed")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
