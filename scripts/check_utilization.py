# =============================================================================
# check_utilization.py : standard-cell utilization of a placed layout
# =============================================================================

import argparse
import os
import sys

import odb

# The specification states 48 % to whole percent, so the band is its rounding.
TARGET = 48.0
BAND = (47.5, 48.5)


def fail(reason):
    print(f"check_utilization: FAIL ({reason})")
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


def kind_of(inst):
    master = inst.getMaster()
    name = master.getName()
    if "decap" in name:
        return "decap"
    if master.isBlock():
        return "macro"
    if master.getType() == "CORE_SPACER":
        return "fill"
    if master.getType() == "CORE_WELLTAP":
        return "tap"
    if inst.getName().startswith("spare_"):
        return "spare"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    args = parser.parse_args()

    block = load(args.def_file, args.lef)
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2
    if core_area <= 0:
        fail("the DEF has no core area")

    # Areas by kind
    counts, areas = {}, {}
    unplaced = []
    for inst in block.getInsts():
        kind = kind_of(inst)
        if not inst.isPlaced():
            unplaced.append(inst.getName())
        box = inst.getBBox()
        if kind == "macro":
            clipped = odb.Rect(max(box.xMin(), core.xMin()), max(box.yMin(), core.yMin()),
                               min(box.xMax(), core.xMax()), min(box.yMax(), core.yMax()))
            area = max(0, clipped.dx()) * max(0, clipped.dy()) / dbu ** 2
        else:
            area = inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu ** 2
        counts[kind] = counts.get(kind, 0) + 1
        areas[kind] = areas.get(kind, 0.0) + area
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    if not counts.get("macro"):
        fail("the DEF has no macro")

    counted = ("logic", "spare", "tap")
    cell_area = sum(areas.get(kind, 0.0) for kind in counted)
    free_area = core_area - areas["macro"]
    utilization = 100 * cell_area / free_area

    # Report
    print(f"{'Kind':<10} {'Cells':>8} {'Area (um2)':>14}  Counted")
    for kind in ("logic", "spare", "tap", "fill", "decap", "macro"):
        print(f"{kind:<10} {counts.get(kind, 0):>8} {areas.get(kind, 0.0):>14,.1f}  "
              f"{'yes' if kind in counted else 'no'}")
    print(f"{'core':<10} {'':>8} {core_area:>14,.1f}")
    print(f"{'free core':<10} {'':>8} {free_area:>14,.1f}  core less the macros")
    print(f"utilization {utilization:.2f} %, target {TARGET:g} %, band {BAND[0]:g} to {BAND[1]:g} %")

    if not BAND[0] <= utilization <= BAND[1]:
        fail(f"{utilization:.2f} % outside {BAND[0]:g} to {BAND[1]:g} %")
    print("check_utilization: PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
