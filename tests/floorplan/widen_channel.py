#!/usr/bin/env python3
"""Widen the block's westmost channel to 20 um"""

# Run inside OpenROAD: openroad -python -exit widen_channel.py -- --db IN --out OUT

import argparse
import sys

import odb

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--db", required=True, help="the block's placed .odb")
parser.add_argument("--out", required=True, help="the .odb to write")
parser.add_argument("--width", type=float, default=20.0, help="new channel width in um")
args = parser.parse_args(sys.argv[1:] if sys.argv[1:2] != ["--"] else sys.argv[2:])

db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Replace the westmost channel blockage with a wider one
blockages = sorted(block.getBlockages(), key=lambda blockage: blockage.getBBox().xMin())
if not blockages:
    sys.exit("widen_channel: the database has no channel blockage")
box = blockages[0].getBBox()
x0, y0, y1 = box.xMin(), box.yMin(), box.yMax()
x1 = x0 + int(round(args.width * dbu))
odb.dbBlockage.destroy(blockages[0])
wide = odb.dbBlockage_create(block, x0, y0, x1, y1)
wide.setSoft()
print(f"widen_channel: channel at x {x0 / dbu:.2f} um now {args.width:.2f} um wide")
odb.write_db(db, args.out)
