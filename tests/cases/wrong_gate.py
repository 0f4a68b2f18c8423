#!/usr/bin/env python3
# =============================================================================
# wrong_gate.py : netlist copy with one gate inverted
# =============================================================================

import re
import sys
from collections import deque

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}

# Each logic gate and its complement in the kit, with their output pins.
# Buffers and inverters are passed over, so that a logic gate is changed.
PAIRS = [
    ("and2", "X", "nand2", "Y"), ("and3", "X", "nand3", "Y"),
    ("and4", "X", "nand4", "Y"), ("or2", "X", "nor2", "Y"), ("or3", "X", "nor3", "Y"),
    ("or4", "X", "nor4", "Y"), ("and2b", "X", "nand2b", "Y"), ("or2b", "X", "nor2b", "Y"),
    ("xor2", "X", "xnor2", "Y"), ("a21o", "X", "a21oi", "Y"), ("a22o", "X", "a22oi", "Y"),
    ("a211o", "X", "a211oi", "Y"), ("o21a", "X", "o21ai", "Y"), ("o22a", "X", "o22ai", "Y"),
    ("o211a", "X", "o211ai", "Y"), ("mux2", "X", "mux2i", "Y"),
]
COMPLEMENT = {}
for plain, plain_pin, inverted, inverted_pin in PAIRS:
    COMPLEMENT[plain] = (inverted, plain_pin, inverted_pin)
    COMPLEMENT[inverted] = (plain, inverted_pin, plain_pin)

INSTANCE = re.compile(r"^ (sky130_fd_sc_hd__(\w+?)_\d+) (\S+)\s+\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\S+)\s*\)")


def main():
    source, target, port = sys.argv[1], sys.argv[2], sys.argv[3]
    text = open(source).read()

    # Nets and their drivers
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(4)))
        instances[match.group(3)] = (match, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = match.group(3)

    # Back from the port to the register that drives it
    register = drivers.get(port)
    while register is not None and "CLK" not in instances[register][1]:
        register = drivers.get(instances[register][1].get("A"))
    if register is None:
        sys.exit(f"wrong_gate.py: no register drives {port}")

    # The first gate with a complement in the register's input cone
    queue = deque([instances[register][1]["D"]])
    seen = set()
    chosen = None
    while queue and chosen is None:
        net = queue.popleft()
        name = drivers.get(net)
        if name is None or name in seen:
            continue
        seen.add(name)
        match, pins = instances[name]
        if "CLK" in pins:
            continue
        if match.group(2) in COMPLEMENT:
            chosen = name
            break
        queue.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    if chosen is None:
        sys.exit(f"wrong_gate.py: no gate before {register} has a complement")

    match, pins = instances[chosen]
    inverted, old_pin, new_pin = COMPLEMENT[match.group(2)]
    statement = match.group(0).replace(match.group(1), f"sky130_fd_sc_hd__{inverted}_1", 1)
    statement = statement.replace(f".{old_pin}(", f".{new_pin}(", 1)
    text = text[:match.start()] + statement + text[match.end():]
    open(target, "w").write(text)
    print(f"wrong_gate.py: {chosen} before {register.strip()} turned from {match.group(1)} to "
          f"sky130_fd_sc_hd__{inverted}_1")


if __name__ == "__main__":
    main()
