#!/usr/bin/env python3
# =============================================================================
# bad_floorplan.py : placed DEF broken for the floorplan rule check
# =============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Turn the template macro upright in the south row.
text, turned = re.subn(r"(- u_template_ram\.\S+ sky130_sram_1kbyte_1rw1r_32x256_8 \+ FIXED \( \d+ \d+ \) )W\b",
                       r"\1N", text)

# Move adc_valid from the west edge to the east edge.
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
east = int(die.group(3)) - 400
text, moved = re.subn(r"(- adc_valid \+ NET adc_valid .*?\+ FIXED \( )\d+( \d+ \) )",
                      rf"\g<1>{east}\2", text, count=1, flags=re.S)

if not turned or not moved:
    sys.exit("bad_floorplan.py: the DEF no longer has the expected template macro or adc_valid pin")
open(target, "w").write(text)
