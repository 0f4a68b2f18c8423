#!/usr/bin/env python3
# =============================================================================
# eco_cells_pair.py : small DEF revisions for the ECO cell count
# =============================================================================

import os
import sys

INVERTERS = 30
HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_pair ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 200000 100000 ) ;
"""


def write(path, nets):
    """nets: name -> list of (cell, pin), with ("PIN", port) for ports."""
    cells = ["- spare_tie sky130_fd_sc_hd__conb_1 + UNPLACED ;"]
    cells += [f"- spare_inv_{i} sky130_fd_sc_hd__inv_2 + UNPLACED ;" for i in range(INVERTERS)]
    lines = [HEADER, f"COMPONENTS {len(cells)} ;", *cells, "END COMPONENTS", "",
             "PINS 2 ;",
             "- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;",
             "- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;",
             "END PINS", "", f"NETS {len(nets)} ;"]
    for name, pins in nets.items():
        lines.append(f"- {name} " + " ".join(f"( {cell} {pin} )" for cell, pin in pins) + " + USE SIGNAL ;")
    lines += ["END NETS", "", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)

    # Revision A: every inverter input on the tie's low output, and the
    # input port wired straight to the output port.
    spare = [("spare_tie", "LO")] + [(f"spare_inv_{i}", "A") for i in range(INVERTERS)]
    write(os.path.join(folder, "revision_a.def"),
          {"spare_low": spare, "data_in": [("PIN", "data_in")], "data_out": [("PIN", "data_out")]})

    # Revision B puts two inverters between the ports, a change of three cells
    # with the tie, and must pass. Its tie net is renamed, which moves no pin.
    write(os.path.join(folder, "revision_b.def"),
          {"spare_tie_low": [pin for pin in spare if pin[0] not in ("spare_inv_0", "spare_inv_1")],
           "data_in": [("PIN", "data_in"), ("spare_inv_0", "A")],
           "eco_0": [("spare_inv_0", "Y"), ("spare_inv_1", "A")],
           "data_out": [("spare_inv_1", "Y"), ("PIN", "data_out")]})

    # Its long copy chains all 30 inverters, 31 cells with the tie, and must fail.
    chain = {"spare_low": [("spare_tie", "LO")], "data_in": [("PIN", "data_in"), ("spare_inv_0", "A")]}
    for i in range(INVERTERS - 1):
        chain[f"eco_{i}"] = [(f"spare_inv_{i}", "Y"), (f"spare_inv_{i + 1}", "A")]
    chain["data_out"] = [(f"spare_inv_{INVERTERS - 1}", "Y"), ("PIN", "data_out")]
    write(os.path.join(folder, "revision_b_long.def"), chain)


main()
