#!/usr/bin/env python3
# =============================================================================
# xor_pair.py : small GDS revisions for the base-layer XOR check
# =============================================================================

import os
import sys

import klayout.db as db

LAYERS = {"nwell": (64, 20), "diff": (65, 20), "poly": (66, 20), "licon1": (66, 44),
          "li1": (67, 20), "mcon": (67, 44), "met1": (68, 20)}


def build(poly_shift_um=0.0, rewired=False):
    layout = db.Layout()
    layout.dbu = 0.001
    layer = {name: layout.layer(*pair) for name, pair in LAYERS.items()}

    # Cell with one transistor-like stack
    gate = layout.create_cell("gate")
    gate.shapes(layer["nwell"]).insert(db.DBox(-0.2, -0.2, 2.0, 2.9))
    gate.shapes(layer["diff"]).insert(db.DBox(0.0, 0.5, 1.8, 1.2))
    gate.shapes(layer["poly"]).insert(db.DBox(0.75, 0.2, 0.9, 2.4))
    gate.shapes(layer["licon1"]).insert(db.DBox(0.2, 0.7, 0.37, 0.87))
    gate.shapes(layer["li1"]).insert(db.DBox(0.1, 0.6, 0.5, 2.6))

    top = layout.create_cell("top")
    for column in range(4):
        top.insert(db.DCellInstArray(gate.cell_index(), db.DTrans(column * 3.0, 0.0)))

    # A poly strap at the top level, the one shape the bad revision moves
    top.shapes(layer["poly"]).insert(db.DBox(0.0 + poly_shift_um, 3.2, 10.0 + poly_shift_um, 3.4))

    # Metal-only change: revision B connects the second gate instead of the first
    contact_x = 3.2 if rewired else 0.2
    top.shapes(layer["mcon"]).insert(db.DBox(contact_x, 2.2, contact_x + 0.17, 2.37))
    top.shapes(layer["met1"]).insert(db.DBox(contact_x - 0.1, 2.1, 11.0, 2.5))
    return layout


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
build().write(os.path.join(folder, "revision_a.gds"))
build(rewired=True).write(os.path.join(folder, "revision_b.gds"))
build(poly_shift_um=0.05, rewired=True).write(os.path.join(folder, "revision_b_moved.gds"))
