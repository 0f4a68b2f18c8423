#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : chain lengths from the placement log, as SystemVerilog
# =============================================================================

import argparse
import re
import sys

CHAIN_LINE = re.compile(r"Chain (\d+): (\d+) flops from (\S+) to (\S+)\.$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lengths = {}
    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        sys.exit(f"scan_chains: FAIL (cannot read {args.log}: {error.strerror})")
    for line in lines:
        match = CHAIN_LINE.search(line.strip())
        if not match:
            continue
        chain = int(match.group(1))
        if chain in lengths:
            sys.exit(f"scan_chains: FAIL (chain {chain} is listed twice in {args.log})")
        lengths[chain] = int(match.group(2))
    if sorted(lengths) != list(range(args.chains)):
        sys.exit(f"scan_chains: FAIL ({args.log} lists chains {sorted(lengths)}, "
                 f"not 0 to {args.chains - 1})")

    values = ", ".join(str(lengths[chain]) for chain in range(args.chains))
    with open(args.out, "w") as header:
        header.write(f"// Written by scripts/scan_chains.py from {args.log}\n")
        header.write(f"localparam int CHAINS = {args.chains};\n")
        header.write(f"localparam int RECORDED_LENGTH [CHAINS] = '{{{values}}};\n")
    print(f"scan chains {values}")


if __name__ == "__main__":
    main()
