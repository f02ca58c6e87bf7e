#!/usr/bin/env python3
"""Sequential cell models for the scan shift simulation"""

import argparse
import re
import sys
from pathlib import Path

DELAYED = re.compile(r"^\s*wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;")
OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="the kit's sequential cell Verilog")
    parser.add_argument("--out", required=True)
    parser.add_argument("--delay", default="0.01", help="flop output delay in ns")
    args = parser.parse_args()

    # Keep each cell's function and drop its timing section.
    # The timing gates and the checks' delayed pins only serve the specify block, and
    # on a shifting flop they take more events than the function.
    out = []
    delayed_outputs = 0
    skipping = False
    header = False
    for line in Path(args.cells).read_text(errors="replace").splitlines():
        if skipping:
            if line.strip() == "endspecify":
                skipping = False
            continue
        if line.strip() == "// Timing":
            skipping = True
            continue
        if line.startswith("module "):
            header = True
        elif line.strip() == "// Function":
            header = False

        # Read the pins where the function reads the checks' delayed copies
        if header and DELAYED.match(line):
            continue
        line = re.sub(r"\bdelayed_", "", line)

        # Delay every flop and latch output
        match = OUTPUT.match(line)
        if match:
            out.append(f"{match.group(1)}buf #{args.delay} ({match.group(2)}, {match.group(3)});")
            delayed_outputs += 1
            continue
        out.append(line)

    if delayed_outputs == 0 or skipping:
        print(f"seq_models: cannot read {args.cells}")
        return 1
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"seq_models: {delayed_outputs} cell outputs delayed by {args.delay} ns, timing sections dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
