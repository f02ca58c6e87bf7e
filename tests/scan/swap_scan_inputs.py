#!/usr/bin/env python3
"""Lane netlist with two scan inputs swapped"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)


def read_report(path):
    rows = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) == 5:
            rows[int(fields[0])] = (int(fields[2]), fields[4].replace("\\", ""))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--first", type=int, nargs=2, default=[3, 300], metavar=("CHAIN", "FROM_END"))
    parser.add_argument("--second", type=int, nargs=2, default=[7, 500], metavar=("CHAIN", "FROM_END"))
    args = parser.parse_args()
    text = Path(args.netlist).read_text(errors="replace")
    rows = read_report(args.report)

    # Index the flops and buffers by the net they drive
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).lstrip("\\")
        pins = dict(PIN.findall(match.group(3)))
        instances[name] = (cell, pins, match)
        if cell.startswith("SDF") and "QN" in pins:
            drivers[pins["QN"]] = name
        elif cell.startswith("BUF") and "Y" in pins:
            drivers[pins["Y"]] = name

    # Walk each chain back from its last flop
    picks = []
    for chain, from_end in (args.first, args.second):
        length, last = rows[chain]
        if last not in instances:
            print(f"swap: chain {chain}'s last flop {last} is not in {args.netlist}")
            return 1
        flop = last
        for _ in range(from_end):
            net = instances[flop][1]["SI"]
            while net in drivers and instances[drivers[net]][0].startswith("BUF"):
                net = instances[drivers[net]][1]["A"]
            if net not in drivers:
                print(f"swap: chain {chain} ends before {from_end} flops from its end")
                return 1
            flop = drivers[net]
        picks.append((chain, length, length - 1 - from_end, flop))

    # Swap the two SI connections in place
    (chain_a, length_a, index_a, flop_a), (chain_b, length_b, index_b, flop_b) = picks
    net_a = instances[flop_a][1]["SI"]
    net_b = instances[flop_b][1]["SI"]
    edits = []
    for flop, old, new in ((flop_a, net_a, net_b), (flop_b, net_b, net_a)):
        match = instances[flop][2]
        body = match.group(0)
        pin = re.search(r"\.SI\(\s*" + re.escape(old) + r"\s*\)", body)
        spacer = " " if new.startswith("\\") else ""
        edits.append((match.start() + pin.start(), match.start() + pin.end(), f".SI({new}{spacer})"))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    Path(args.out).write_text(text)

    # Say where each scan_out now comes from
    print(f"swap: SI of chain {chain_a} flop {index_a} ({flop_a}) and chain {chain_b} flop {index_b} ({flop_b})")
    print(f"expect: chain {chain_a} follows scan_in[{chain_b}] after {index_b + length_a - index_a} cycles")
    print(f"expect: chain {chain_b} follows scan_in[{chain_a}] after {index_a + length_b - index_b} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
