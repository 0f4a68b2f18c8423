# =============================================================================
# count_eco_cells.py : cells used by each change between two DEFs
# =============================================================================

import argparse
import os
import sys

import odb

# The specification keeps each respin change under 30 gates.
LIMIT = 29


def fail(reason):
    print(f"count_eco_cells: FAIL ({reason})")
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


def connections(block):
    """Signal pins by net, and the output pins on each net."""
    nets, drivers = {}, {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        pins = set()
        for iterm in net.getITerms():
            pin = (iterm.getInst().getName(), iterm.getMTerm().getName())
            pins.add(pin)
            if iterm.isOutputSignal():
                drivers.setdefault(net.getName(), set()).add(pin)
        for bterm in net.getBTerms():
            pins.add(("PIN", bterm.getName()))
        nets[net.getName()] = pins
    if not nets:
        fail(f"no signal net in {block.getName()}")
    return nets, drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("revision_a")
    parser.add_argument("revision_b")
    parser.add_argument("--lef", nargs="*", default=[])
    args = parser.parse_args()

    nets_a, drivers_a = connections(load(args.revision_a, args.lef))
    nets_b, drivers_b = connections(load(args.revision_b, args.lef))

    # A net of B that A lacks, whose driver drove a net that B lacks, is
    # that net renamed, and goes by its name in A.
    driven_a = {pin: net for net, pins in drivers_a.items() for pin in pins}
    renamed = {}
    for net, pins in drivers_b.items():
        if net in nets_a:
            continue
        for pin in pins:
            before = driven_a.get(pin)
            if before is not None and before not in nets_b:
                renamed[net] = before
    nets_b = {renamed.get(net, net): pins for net, pins in nets_b.items()}
    drivers_b = {renamed.get(net, net): pins for net, pins in drivers_b.items()}

    # Net of every pin in each revision
    pin_net_a = {pin: net for net, pins in nets_a.items() for pin in pins}
    pin_net_b = {pin: net for net, pins in nets_b.items() for pin in pins}

    # A change is a group of cells joined through the nets that it touched.
    # A cell counts when one of its pins moved to another net, and so does
    # the driver of every net that gained or lost a pin.
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def join(first, second):
        parent[root(first)] = root(second)

    cells = set()
    for pin in set(pin_net_a) | set(pin_net_b):
        before, after = pin_net_a.get(pin), pin_net_b.get(pin)
        if before == after:
            continue
        cell = pin[0]
        node = ("port", pin[1]) if cell == "PIN" else ("cell", cell)
        if cell != "PIN":
            cells.add(cell)
        for net in (before, after):
            if net is not None:
                join(node, ("net", net))

    changed_nets = [net for net in set(nets_a) | set(nets_b) if nets_a.get(net) != nets_b.get(net)]
    for net in changed_nets:
        root(("net", net))
        for cell, _ in drivers_a.get(net, set()) | drivers_b.get(net, set()):
            cells.add(cell)
            join(("cell", cell), ("net", net))

    if not cells:
        fail("no cell changed between the two revisions")

    changes = {}
    for cell in cells:
        changes.setdefault(root(("cell", cell)), []).append(cell)
    changes = sorted((sorted(members) for members in changes.values()), key=lambda members: members[0])

    print(f"A: {args.revision_a}")
    print(f"B: {args.revision_b}")
    print(f"Nets whose pins changed: {len(changed_nets)}")
    for net in sorted(renamed):
        print(f"Net {renamed[net]} is named {net} in B")
    print(f"{'Change':<8} {'Cells':>5}  Cells used or rewired")
    over = []
    for number, members in enumerate(changes, 1):
        print(f"{number:<8} {len(members):>5}  {' '.join(members)}")
        if len(members) > LIMIT:
            over.append(f"change {number} uses {len(members)} cells")
    if over:
        fail(f"{', '.join(over)}, over {LIMIT}")
    print("count_eco_cells: PASS")


main()
