# =============================================================================
# check_base_layers.py : base-layer XOR between two GDS revisions
# =============================================================================

import argparse
import os
import sys

import klayout.db as db

# Drawing layers of sky130 from li1 down, as the PDK's KLayout layer
# properties name them. mcon and everything above may change in a respin.
BASE_LAYERS = [
    ("dnwell", 64, 18),
    ("nwell",  64, 20),
    ("pwell",  64, 44),
    ("hvi",    75, 20),
    ("hvtr",   18, 20),
    ("hvtp",   78, 44),
    ("lvtn",  125, 44),
    ("diff",   65, 20),
    ("tap",    65, 44),
    ("psdm",   94, 20),
    ("nsdm",   93, 44),
    ("npc",    95, 20),
    ("poly",   66, 20),
    ("licon1", 66, 44),
    ("li1",    67, 20),
]
TILE_UM = 200.0

# Layers that a metal-only respin may change: mcon, the metals and vias with
# their pin and label purposes, and the metal fill. Every other layer in
# either file is compared as well, identification, text and the macros'
# own mask layers included.
METAL_LAYERS = {68, 69, 70, 71, 72}
MCON = (67, 44)
FILL = {(36, 28), (41, 28), (34, 28), (51, 28), (59, 28)}


def may_change(number, datatype):
    return number in METAL_LAYERS or (number, datatype) == MCON or (number, datatype) in FILL


def fail(reason):
    print(f"check_base_layers: FAIL ({reason})")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"no GDS {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def xor(layout_a, top_a, layer_a, layout_b, top_b, layer_b, threads):
    processor = db.TilingProcessor()
    processor.input("a", top_a.begin_shapes_rec(layer_a))
    processor.input("b", top_b.begin_shapes_rec(layer_b))
    processor.dbu = layout_a.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    difference = db.Region()
    processor.output("o", difference)
    processor.queue("_output(o, a ^ b)")
    processor.execute("base layer XOR")
    difference.merge()
    return difference


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("revision_a")
    parser.add_argument("revision_b")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    layout_a, top_a = read(args.revision_a)
    layout_b, top_b = read(args.revision_b)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-9:
        fail(f"database units differ, {layout_a.dbu} and {layout_b.dbu} um")

    print(f"A: {args.revision_a} ({top_a.name})")
    print(f"B: {args.revision_b} ({top_b.name})")
    print(f"{'Layer':<8} {'GDS':>7} {'In A':>5} {'In B':>5} {'XOR polygons':>13} {'XOR area (um2)':>15}")

    # The base layers by name, then every other layer found below mcon
    names = {(number, datatype): name for name, number, datatype in BASE_LAYERS}
    found = set()
    for layout in (layout_a, layout_b):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    compared = [(name, number, datatype) for name, number, datatype in BASE_LAYERS]
    compared += [(f"{number}/{datatype}", number, datatype) for number, datatype in sorted(found)
                 if (number, datatype) not in names and not may_change(number, datatype)]
    skipped = sorted(key for key in found if may_change(*key))

    total, drawn = 0, 0
    for name, number, datatype in compared:
        info = db.LayerInfo(number, datatype)
        layer_a = layout_a.layer(info)
        layer_b = layout_b.layer(info)
        in_a = not top_a.bbox_per_layer(layer_a).empty()
        in_b = not top_b.bbox_per_layer(layer_b).empty()
        drawn += in_a
        difference = xor(layout_a, top_a, layer_a, layout_b, top_b, layer_b, args.threads)
        count = difference.count()
        area = difference.area() * layout_a.dbu ** 2
        total += count
        print(f"{name:<8} {f'{number}/{datatype}':>7} {'yes' if in_a else 'no':>5} "
              f"{'yes' if in_b else 'no':>5} {count:>13} {area:>15.3f}")
        for polygon in list(difference.each())[:3]:
            box = polygon.bbox().to_dtype(layout_a.dbu)
            print(f"         at ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")

    print(f"not compared, metal, via and fill: {' '.join(f'{n}/{d}' for n, d in skipped)}")
    if not drawn:
        fail("revision A has no shape on any base layer")
    if total:
        fail(f"{total} XOR polygons on the base layers")
    print("check_base_layers: PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
