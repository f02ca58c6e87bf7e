#!/usr/bin/env python3
"""Clock layers above the leaf buffers"""

# Run inside OpenROAD: openroad -python -exit clock_layers.py -- ARGS

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent.parent
RESULTS = ROOT / "build" / "flow"
CHECKED_LAYERS = ("M1", "M2", "M3", "M4")

# Clock tree cells and the pin that takes the clock
TREE_CELLS = ((re.compile(r"^(BUF|HB\d|INV|CKINV)"), {"A"}), (re.compile(r"^ICG"), {"CLK"}))

LEAF_RULE = ("a leaf net drives at least one pin other than the clock input of a buffer, inverter "
             "or clock gate (a flop, latch or SRAM clock pin, or any other cell), and is exempt. "
             "Every other net of the tree is a trunk net. A hardened block's pin of the same clock "
             "name counts as a tree input, so the net to a lane's clock pin is a trunk net.")


def tree_input(iterm, clocks):
    """Whether a load pin carries the clock on into a tree cell or a hardened block"""
    master = iterm.getInst().getMaster()
    pin = iterm.getMTerm().getName()
    if master.isBlock():
        return pin in clocks
    return any(pattern.match(master.getName()) and pin in pins for pattern, pins in TREE_CELLS)


def trace(block, clock):
    """Nets of one clock's tree, each with its loads, from the port down to the sinks"""
    bterm = block.findBTerm(clock)
    if bterm is None or bterm.getNet() is None:
        raise RuntimeError(f"no port or net for {clock}")
    nets = {}
    pending = [bterm.getNet()]
    while pending:
        net = pending.pop()
        if net.getName() in nets:
            continue
        loads = [iterm for iterm in net.getITerms() if iterm.getIoType() in ("INPUT", "INOUT")]
        nets[net.getName()] = (net, loads)
        for iterm in loads:
            if tree_input(iterm, {clock}) and not iterm.getInst().getMaster().isBlock():
                for output in iterm.getInst().getITerms():
                    if output.getIoType() == "OUTPUT" and output.getNet() is not None:
                        pending.append(output.getNet())
    return nets


def trunk_nets(nets, clock):
    """Tree nets whose every load carries the clock on"""
    return {name: (net, loads) for name, (net, loads) in nets.items()
            if loads and all(tree_input(iterm, {clock}) for iterm in loads)}


def overlaps(cell, box):
    """Whether a segment box touches a cell's outline"""
    return box[0] <= cell.xMax() and box[2] >= cell.xMin() and box[1] <= cell.yMax() and box[3] >= cell.yMin()


def enclosure_limits(db):
    """Longest via pad on each layer, from the technology's vias"""
    # Block vias are left out, because the supply grid's via arrays span whole straps.
    limits = defaultdict(int)
    for box in (box for via in db.getTech().getVias() for box in via.getBoxes()):
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING":
            limits[layer.getName()] = max(limits[layer.getName()], box.getDX(), box.getDY())
    return limits


def lateral_runs(net, dbu):
    """Wire segments of a net as (layer, run um, box in database units)"""
    wire = net.getWire()
    if wire is None:
        return None
    runs = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia() or box.isViaBox():
                continue
            # A segment's shape reaches half its width past either end, so the run is its length less its width.
            run = abs(box.getDX() - box.getDY())
            runs.append((shape.layer.getName(), run / dbu, (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    lane = RESULTS / "ppk_lane" / "results" / "asap7" / "ppk_lane" / "base" / "6_final.odb"
    top = RESULTS / "serin_ppk" / "results" / "asap7" / "serin_ppk" / "base" / "6_final.odb"
    parser.add_argument("--db", type=Path, action="append", help=f"routed database (default {lane} and {top})")
    parser.add_argument("--clocks", default="clk_core,clk_ring")
    parser.add_argument("--show", type=int, default=10, help="offending segments to print per net")
    args = parser.parse_args(sys.argv[2:] if sys.argv[1:2] == ["--"] else sys.argv[1:])
    clocks = args.clocks.split(",")
    print(f"leaf rule: {LEAF_RULE}")

    offenders = 0
    broken = []
    for db_path in args.db or [lane, top]:
        if not db_path.is_file():
            broken.append(f"missing input {db_path}")
            continue

        # Read the routed database
        print(f"read {db_path}", flush=True)
        db = odb.dbDatabase.create()
        odb.read_db(db, str(db_path))
        block = db.getChip().getBlock()
        dbu = block.getDbUnitsPerMicron()
        limits = enclosure_limits(db)
        print(f"{block.getName()}: longest via pad, um: "
              + ", ".join(f"{layer} {limits[layer] / dbu:.3f}" for layer in CHECKED_LAYERS), flush=True)

        for clock in clocks:
            # Split the tree into trunk and leaf nets
            try:
                nets = trace(block, clock)
            except RuntimeError as error:
                broken.append(f"{block.getName()}: {error}")
                continue
            trunk = trunk_nets(nets, clock)
            print(f"{block.getName()} {clock}: {len(nets)} tree nets, {len(trunk)} trunk, "
                  f"{len(nets) - len(trunk)} leaf", flush=True)
            if not trunk:
                broken.append(f"{block.getName()} {clock}: no trunk net found")

            # Measure the trunk nets on the lower layers
            lengths = defaultdict(float)
            offending = defaultdict(float)
            at_pins = defaultdict(float)
            for name in sorted(trunk):
                runs = lateral_runs(trunk[name][0], dbu)
                if not runs:
                    broken.append(f"{block.getName()} {clock}: trunk net {name} has no routed wire")
                    continue
                cells = [iterm.getInst() for iterm in trunk[name][0].getITerms()]
                bad = []
                for layer, length, box in runs:
                    if layer not in CHECKED_LAYERS:
                        continue
                    lengths[layer] += length
                    if length * dbu > limits[layer]:
                        over = next((cell.getName() for cell in cells if overlaps(cell.getBBox(), box)), None)
                        bad.append((layer, length, box, over))
                        offending[layer] += length
                        if over:
                            at_pins[layer] += length
                if bad:
                    offenders += 1
                    total = sum(run[1] for run in bad)
                    print(f"FAIL {block.getName()} {clock} trunk net {name}: {len(bad)} lateral runs, "
                          f"{total:.3f} um on " + ", ".join(sorted({run[0] for run in bad})))
                    for layer, length, box, over in bad[:args.show]:
                        place = f"over {over}" if over else "between cells"
                        print(f"  {layer} {length:.3f} um at ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}), {place}")

            # Print the totals by layer
            print(f"{block.getName()} {clock}: trunk wire on M1 to M4, um: "
                  + ", ".join(f"{layer} {lengths[layer]:.3f}" for layer in CHECKED_LAYERS))
            print(f"{block.getName()} {clock}: of which lateral runs, um: "
                  + ", ".join(f"{layer} {offending[layer]:.3f}" for layer in CHECKED_LAYERS))
            print(f"{block.getName()} {clock}: of those over a cell of the net (pin access), um: "
                  + ", ".join(f"{layer} {at_pins[layer]:.3f}" for layer in CHECKED_LAYERS), flush=True)

    for problem in broken:
        print(f"FAIL {problem}")
    if offenders or broken:
        print(f"CLOCK LAYERS FAIL: {offenders} trunk nets with lateral runs on M1 to M4, {len(broken)} other problems")
        return 1
    print("CLOCK LAYERS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
