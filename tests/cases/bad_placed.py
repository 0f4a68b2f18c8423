#!/usr/bin/env python3
# =============================================================================
# bad_placed.py : placed DEF broken for the placement rule check
# =============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()


def macro(wrapper):
    return rf"(- {wrapper}\.\S+ sky130_sram_\S+ \+ (?:FIXED|PLACED|FIRM) \( )(\d+) (\d+)( \) )(\w+)"


# Move the table macro one database unit east, off the manufacturing grid.
text, moved = re.subn(macro("u_table_ram"),
                      lambda m: f"{m.group(1)}{int(m.group(2)) + 1} {m.group(3)}{m.group(4)}{m.group(5)}", text)

# Turn the second FFT macro upright in the south row.
text, turned = re.subn(macro("u_fft1_ram"),
                       lambda m: f"{m.group(1)}{m.group(2)} {m.group(3)}{m.group(4)}N", text)

# Push avg_re past the north edge, and avg_im west onto fft1.
text, raised = re.subn(macro("u_avg_re_ram"),
                       lambda m: f"{m.group(1)}{m.group(2)} {int(m.group(3)) + 100000}{m.group(4)}{m.group(5)}", text)
text, shifted = re.subn(macro("u_avg_im_ram"),
                        lambda m: f"{m.group(1)}{int(m.group(2)) - 300000} {m.group(3)}{m.group(4)}{m.group(5)}", text)

# Take the clock off the first flop that the nets name.
nets = text.index("\nNETS ")
clock = re.compile(r"\( \S+ CLK \) ").search(text, nets)
if clock:
    text = text[:clock.start()] + text[clock.end():]

# Leave the SRAM power pins off the power net, and the cell bodies off ground.
text, opened = re.subn(r"(- VPWR \(.*?) \( \* vccd1 \)", r"\1", text, count=1)
text, floating = re.subn(r"(- VGND \(.*?) \( \* VNB \)", r"\1", text, count=1)

# Cut the ground straps from the met5 grid by dropping their via stacks.
ground = re.search(r"^    - VGND \(.*?(?=^    - |^END SPECIALNETS)", text, re.M | re.S)
cut, vias = re.subn(r"^\s+NEW met4 \S+ \+ SHAPE STRIPE \( \d+ \d+ \) via5_6\S*\n", "", ground.group(0), flags=re.M)
text = text[:ground.start()] + cut + text[ground.end():]

if not (moved and turned and raised and shifted and clock and opened and floating and vias):
    sys.exit("bad_placed.py: the DEF no longer has the expected macros or supply connections")
open(target, "w").write(text)
