#!/usr/bin/env python3
"""Bad copies of a routed database for the failing runs"""

# Run inside OpenROAD: openroad -python -exit doctor_db.py -- ARGS

import argparse
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_mix  # noqa: E402
import clock_layers  # noqa: E402


def raise_slvt(block, share):
    """Swap logic cells to their SLVT twins until the share is reached"""
    db = block.getDb()
    cells = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if inst.getMaster().isBlock() or any(pattern.match(name) for pattern in cell_mix.PHYSICAL.values()):
            continue
        cells.append(inst)
    target = int(len(cells) * share / 100.0) + 1
    slvt = sum(1 for inst in cells if cell_mix.SLVT.search(inst.getMaster().getName()))
    swapped = 0
    for inst in cells:
        if slvt >= target:
            break
        name = inst.getMaster().getName()
        if cell_mix.SLVT.search(name):
            continue
        twin = db.findMaster(re.sub(r"_(R|L)$", "_SL", name))
        if twin is not None and inst.swapMaster(twin):
            slvt += 1
            swapped += 1
    print(f"doctor: swapped {swapped} cells to SLVT, {slvt} of {len(cells)} now SLVT")


def trunk_to_m3(block, clock):
    """Route the first trunk net of a clock on M3 from its driver to each load"""
    trunk = clock_layers.trunk_nets(clock_layers.trace(block, clock), clock)
    if not trunk:
        raise RuntimeError(f"no trunk net of {clock}")
    net, loads = trunk[sorted(trunk)[0]]
    driver = next((iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"), None)
    layer = block.getDb().getTech().findLayer("M3")
    origin = driver.getInst().getBBox() if driver else net.getBTerms()[0].getBBox()
    start = ((origin.xMin() + origin.xMax()) // 2, (origin.yMin() + origin.yMax()) // 2)

    # Replace the wire with one M3 leg to each load
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for iterm in loads:
        box = iterm.getInst().getBBox()
        end = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        encoder.newPath(layer, "ROUTED")
        encoder.addPoint(*start)
        encoder.addPoint(end[0], start[1])
        encoder.addPoint(*end)
    encoder.end()
    print(f"doctor: rewrote trunk net {net.getName()} of {clock} onto M3, {len(loads)} legs")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--slvt-share", type=float, help="percent of standard cells to make SLVT")
    parser.add_argument("--trunk-to-m3", metavar="CLOCK", help="clock whose first trunk net moves to M3")
    args = parser.parse_args(sys.argv[2:] if sys.argv[1:2] == ["--"] else sys.argv[1:])

    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.db))
    block = db.getChip().getBlock()
    if args.slvt_share is not None:
        raise_slvt(block, args.slvt_share)
    if args.trunk_to_m3:
        trunk_to_m3(block, args.trunk_to_m3)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    odb.write_db(db, str(args.out))
    print(f"doctor: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
