#!/usr/bin/env python3
"""Cell mix of the routed levels"""

# Run inside OpenROAD: openroad -python -exit cell_mix.py -- ARGS

import argparse
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent.parent
RESULTS = ROOT / "build" / "flow"

SLVT_SHARE_MAX = 28.0
HOLD_AREA_MAX = 10.0
# Routed lanes are held to the placed limit of the floorplan check.
UTILIZATION_MAX = 75.0

# Cell groups, by master name
PHYSICAL = {
    "filler": re.compile(r"^FILLER"),
    "tap": re.compile(r"^TAPCELL"),
    "decap": re.compile(r"^DECAP"),
    "tie": re.compile(r"^TIE(HI|LO)"),
}
SLVT = re.compile(r"_SL$")
# repair_timing -hold names its buffers hold<N> and the nets they drive net<N>.
HOLD_INSTANCE = re.compile(r"^hold\d+$")

failures = []


def check(ok, name, detail):
    print(f"{'pass' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def count(block, level):
    """Standard cells, SLVT cells, hold buffers and areas of one level"""
    dbu = block.getDbUnitsPerMicron()
    figures = {"cells": 0, "slvt": 0, "hold": 0, "area": 0.0, "hold_area": 0.0, "macros": 0,
               "macro_area": 0.0, "placed_area": 0.0}
    excluded = {group: 0 for group in PHYSICAL}
    hold_masters = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            figures["macros"] += 1
            figures["macro_area"] += area
            continue
        group = next((group for group, pattern in PHYSICAL.items() if pattern.match(name)), None)
        if master.isFiller() and group is None:
            group = "filler"
        if group:
            excluded[group] += 1
            if group == "tie":
                figures["placed_area"] += area
            continue
        figures["cells"] += 1
        figures["area"] += area
        figures["placed_area"] += area
        if SLVT.search(name):
            figures["slvt"] += 1
        if HOLD_INSTANCE.match(inst.getName()):
            figures["hold"] += 1
            figures["hold_area"] += area
            hold_masters.add(name)
    core = block.getCoreArea()
    figures["core_area"] = core.dx() * core.dy() / dbu / dbu
    print(f"{level}: {figures['cells']} standard cells of {figures['area']:.1f} um2, excluded "
          + ", ".join(f"{number} {group}" for group, number in excluded.items()), flush=True)
    print(f"{level}: {figures['hold']} hold buffers ({', '.join(sorted(hold_masters)) or 'none'}), "
          f"{figures['macros']} macros of {figures['macro_area']:.1f} um2", flush=True)
    if figures["cells"] == 0:
        raise RuntimeError(f"{level} has no standard cells")
    return figures


def judge(level, figures):
    slvt = 100.0 * figures["slvt"] / figures["cells"]
    check(slvt <= SLVT_SHARE_MAX, f"{level} SLVT share",
          f"{slvt:.2f}% ({figures['slvt']} of {figures['cells']} cells, at most {SLVT_SHARE_MAX}%)")
    hold = 100.0 * figures["hold_area"] / figures["area"]
    check(hold < HOLD_AREA_MAX, f"{level} hold-buffer area",
          f"{hold:.2f}% ({figures['hold_area']:.1f} of {figures['area']:.1f} um2, under {HOLD_AREA_MAX}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-db", type=Path,
                        default=RESULTS / "ppk_lane" / "results" / "asap7" / "ppk_lane" / "base" / "6_final.odb")
    parser.add_argument("--top-db", type=Path,
                        default=RESULTS / "serin_ppk" / "results" / "asap7" / "serin_ppk" / "base" / "6_final.odb")
    parser.add_argument("--lane-count", type=int, default=4, help="lane instances the top must contain")
    parser.add_argument("--lane-only", action="store_true", help="judge the lane without a top")
    args = parser.parse_args(sys.argv[2:] if sys.argv[1:2] == ["--"] else sys.argv[1:])

    # Read the lane
    if not args.lane_db.is_file():
        print(f"missing input {args.lane_db}")
        print("CELL MIX FAIL")
        return 1
    print(f"read {args.lane_db}", flush=True)
    lane_db = odb.dbDatabase.create()
    odb.read_db(lane_db, str(args.lane_db))
    lane_block = lane_db.getChip().getBlock()
    lane = count(lane_block, "lane")
    judge("lane", lane)

    # Judge the lane's utilization
    # Tap cells are left out, as in the floorplan check, and so are decaps, which the kit's flow places as fillers.
    utilization = 100.0 * (lane["placed_area"] + lane["macro_area"]) / lane["core_area"]
    check(utilization <= UTILIZATION_MAX, "lane utilization",
          f"{utilization:.1f}% (cells {lane['placed_area']:.1f} + macros {lane['macro_area']:.1f} um2 "
          f"of core {lane['core_area']:.1f} um2, at most {UTILIZATION_MAX}%)")

    # Read the top and count the block as four lanes and the top's own cells
    if not args.lane_only:
        if not args.top_db.is_file():
            print(f"missing input {args.top_db}")
            print("CELL MIX FAIL")
            return 1
        print(f"read {args.top_db}", flush=True)
        top_db = odb.dbDatabase.create()
        odb.read_db(top_db, str(args.top_db))
        top_block = top_db.getChip().getBlock()
        lane_name = lane_block.getName()
        lanes = sum(1 for inst in top_block.getInsts() if inst.getMaster().getName() == lane_name)
        check(lanes == args.lane_count, "lane instances", f"{lanes} of {lane_name} in the top ({args.lane_count} expected)")
        top = count(top_block, "top")
        judge("top", top)
        block = {key: top[key] + lanes * lane[key] for key in ("cells", "slvt", "area", "hold_area")}
        judge("block", block)

    if failures:
        print(f"CELL MIX FAIL: {', '.join(failures)}")
        return 1
    print("CELL MIX PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
