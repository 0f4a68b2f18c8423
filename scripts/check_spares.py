# =============================================================================
# check_spares.py : spare set reach, share and connections
# =============================================================================

import argparse
import os
import re
import sys

import numpy
import odb

REACH_UM = 80.0
SHARE_BAND = (1.0, 2.0)

SPARE_NAME = re.compile(r"^spare_(\d+)_(tie|inv|nand2|nor2|mux2|flop)$")
FUNCTIONS = {
    "inv":   re.compile(r"^sky130_fd_sc_hd__inv_\d+$"),
    "nand2": re.compile(r"^sky130_fd_sc_hd__nand2_\d+$"),
    "nor2":  re.compile(r"^sky130_fd_sc_hd__nor2_\d+$"),
    "mux2":  re.compile(r"^sky130_fd_sc_hd__mux2_\d+$"),
    "flop":  re.compile(r"^sky130_fd_sc_hd__sdfr\w*_\d+$"),
}
TIED_INPUTS = {"inv": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"], "mux2": ["A0", "A1", "S"], "flop": ["D"]}
TIE_CELL = re.compile(r"^sky130_fd_sc_hd__conb_\d+$")
PASS_THROUGH = re.compile(r"__(clk)?(buf|inv|dlygate|dlymetal|dlclkp)")


def fail(reason):
    print(f"check_spares: FAIL ({reason})")
    sys.exit(1)


def load(def_file, lefs):
    db = odb.dbDatabase.create()
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
    for lef in [os.path.join(platform, "sky130_fd_sc_hd.tlef"),
                os.path.join(platform, "sky130_fd_sc_hd_merged.lef")] + lefs:
        if not os.path.isfile(lef):
            fail(f"no LEF {lef}")
        odb.read_lef(db, lef)
    if not os.path.isfile(def_file):
        fail(f"no DEF {def_file}")
    chip = odb.read_def(db.getTech(), def_file)
    if chip is None or chip.getBlock() is None:
        fail(f"cannot read {def_file}")
    return chip.getBlock()


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def driven(net):
    if net is None:
        return False
    if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
        return True
    return driver_of(net) is not None


# Port reached from a net back through buffers, inverters and clock gates.
def source_port(net):
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        driver = driver_of(net)
        if driver is None or not PASS_THROUGH.search(driver.getInst().getMaster().getName()):
            return None
        inst = driver.getInst()
        upstream = inst.findITerm("CLK") if "dlclkp" in inst.getMaster().getName() else inst.findITerm("A")
        net = upstream.getNet() if upstream is not None else None
    return None


def is_standard_cell(inst):
    master = inst.getMaster()
    return not (master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP")
                or "decap" in master.getName())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--used", type=int, default=0,
                        help="sets that a metal-only respin may have taken off their ties")
    args = parser.parse_args()

    block = load(args.def_file, args.lef)
    dbu = block.getDbUnitsPerMicron()

    # Sets by instance name
    sets = {}
    for inst in block.getInsts():
        match = SPARE_NAME.match(inst.getName())
        if match:
            sets.setdefault(int(match.group(1)), {})[match.group(2)] = inst
    if not sets:
        fail("no instance is named as a spare")

    faults = []
    complete = {}
    for index, members in sorted(sets.items()):
        missing = [kind for kind in FUNCTIONS if kind not in members]
        wrong = [kind for kind, pattern in FUNCTIONS.items()
                 if kind in members and not pattern.match(members[kind].getMaster().getName())]
        unplaced = [kind for kind, inst in members.items() if not inst.isPlaced()]
        problems = ([f"lacks {' '.join(missing)}"] if missing else []) \
            + ([f"has the wrong cell for {' '.join(wrong)}"] if wrong else []) \
            + ([f"leaves {' '.join(unplaced)} unplaced"] if unplaced else [])
        if problems:
            faults.append(f"set {index} {', '.join(problems)}")
            continue
        complete[index] = members

    # Connections
    floating, untied, unclocked = [], [], []
    used = set()
    for index, members in sets.items():
        for kind, pins in TIED_INPUTS.items():
            if kind not in members:
                continue
            for pin in pins:
                net = members[kind].findITerm(pin).getNet()
                name = f"{members[kind].getName()}/{pin}"
                driver = driver_of(net) if net is not None else None
                if not driven(net):
                    floating.append(name)
                elif driver is None or not TIE_CELL.match(driver.getInst().getMaster().getName()):
                    untied.append(name)
                    used.add(index)
        flop = members.get("flop")
        if flop is None:
            continue
        if source_port(flop.findITerm("CLK").getNet()) != "core_clk":
            unclocked.append(flop.getName())
        for pin in ("SCD", "SCE", "RESET_B"):
            if not driven(flop.findITerm(pin).getNet()):
                floating.append(f"{flop.getName()}/{pin}")
    # A respin takes whole sets off their ties. Up to --used sets may be so.
    if len(used) <= args.used:
        untied = []
    for label, names in (("floating input", floating), ("input not on a tie cell", untied),
                         ("flop off core_clk", unclocked)):
        if names:
            faults.append(f"{len(names)} {label}s, such as {names[0]}")

    # Set centres and spread
    centres, spread = [], 0.0
    centres_by_set = {}
    for index, members in complete.items():
        boxes = [members[kind].getBBox() for kind in FUNCTIONS]
        x0, y0 = min(b.xMin() for b in boxes), min(b.yMin() for b in boxes)
        x1, y1 = max(b.xMax() for b in boxes), max(b.yMax() for b in boxes)
        centres.append(((x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu))
        centres_by_set[index] = centres[-1]
        spread = max(spread, max(x1 - x0, y1 - y0) / dbu)
    if not centres:
        fail("no complete spare set")
    centre_x = numpy.array([c[0] for c in centres])
    centre_y = numpy.array([c[1] for c in centres])

    # Reach of every row site
    worst, worst_at, sites, beyond = 0.0, None, 0, 0
    for row in block.getRows():
        box = row.getBBox()
        count = row.getSiteCount()
        width = (box.xMax() - box.xMin()) / count
        xs = (box.xMin() + (numpy.arange(count) + 0.5) * width) / dbu
        y = (box.yMin() + box.yMax()) / 2 / dbu
        nearest = numpy.sqrt(numpy.min((xs[:, None] - centre_x[None, :]) ** 2
                                       + (y - centre_y[None, :]) ** 2, axis=1))
        sites += count
        beyond += int(numpy.count_nonzero(nearest > REACH_UM))
        far = int(numpy.argmax(nearest))
        if nearest[far] > worst:
            worst, worst_at = float(nearest[far]), (float(xs[far]), y)
    if not sites:
        fail("the DEF has no rows")
    if beyond:
        faults.append(f"{beyond} sites beyond {REACH_UM:g} um, the farthest at "
                      f"({worst_at[0]:.1f}, {worst_at[1]:.1f}) um")

    # Share of placed cells
    placed = sum(1 for inst in block.getInsts() if is_standard_cell(inst) and inst.isPlaced())
    spare_cells = len(complete) * len(FUNCTIONS)
    share = 100 * spare_cells / placed
    if not SHARE_BAND[0] <= share <= SHARE_BAND[1]:
        faults.append(f"spare share {share:.2f} % outside {SHARE_BAND[0]:g} to {SHARE_BAND[1]:g} %")

    # Report
    print(f"{'Figure':<34} {'Value':>12}  Limit")
    print(f"{'spare sets named':<34} {len(sets):>12}")
    print(f"{'complete sets':<34} {len(complete):>12}  every set")
    print(f"{'spare cells (five a set)':<34} {spare_cells:>12}")
    print(f"{'placed cells (no tap, fill, decap)':<34} {placed:>12}")
    print(f"{'spare share (%)':<34} {share:>12.2f}  {SHARE_BAND[0]:g} to {SHARE_BAND[1]:g}")
    print(f"{'row sites':<34} {sites:>12}")
    print(f"{'farthest site from a set (um)':<34} {worst:>12.1f}  {REACH_UM:g}")
    print(f"{'largest set extent (um)':<34} {spread:>12.1f}")
    print(f"{'floating spare inputs':<34} {len(floating):>12}  0")
    print(f"{'sets taken by a respin':<34} {len(used):>12}  {args.used}")
    print(f"{'spare inputs not on a tie cell':<34} {len(untied):>12}  0 outside those sets")
    for index in sorted(used):
        centre = centres_by_set.get(index)
        where = f" at ({centre[0]:.1f}, {centre[1]:.1f}) um" if centre else ""
        print(f"set taken by a respin: {index}{where}")
    print(f"{'spare flops off core_clk':<34} {len(unclocked):>12}  0")
    for fault in faults:
        print(f"miss: {fault}")

    if faults:
        fail(f"{len(faults)} misses")
    print("check_spares: PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
