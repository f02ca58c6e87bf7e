#!/usr/bin/env python3
"""Serin-PPK floorplan generator"""

import argparse
import gzip
import math
import re
import sys
from pathlib import Path

ROW = 0.27
SITE = 0.054
GRID = 0.432
SRAM = "fakeram_256x128"

# Lane layout
LANE_UTILIZATION = 0.53
LANE_MARGIN = 1.08
SRAM_LIFT = 10.0
SRAM_HALO = 2.0
EAST_PIN_PITCH = 0.096
BLOCK_RATIO = 3.0
# Outline fixed at RTL freeze (427fdcc): the netlist's own outline is printed beside it
FROZEN_LANE = (131.76, 192.24)
FROZEN_UTILIZATION_MAX = 0.55

# Block layout
NORTH_CHANNEL = 8.0
LANE_CHANNEL = 12.0
COLUMN_CHANNEL = 6.0
BANK_CHANNEL = 12.0
COLUMN_WIDTH = 100.0
PORT_BAND = 20.0
WEST_NETS = 94
TRACK_PITCHES = {"M2": 0.27 / 6, "M4": 0.048, "M6": 0.064}
ROUTING_ADJUSTMENT = 0.25
M6_STRAP_SHARE = (2 * 0.288 + 0.096) / 5.4
STRIP_OCCUPANCY = 0.5


def snap(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def write_if_changed(path, text):
    """Keep the file's time when nothing changed, so that make does not floorplan again."""
    if path.exists() and path.read_text() == text:
        print(f"floorplan: {path} is unchanged")
        return
    path.write_text(text)
    print(f"floorplan: wrote {path}")


def read_synth_area(reports):
    """Standard-cell area and SRAM count from the synthesis statistics."""
    text = (reports / "synth_stat.txt").read_text()
    chip = float(re.findall(r"Chip area for module .*?: ([\d.]+)", text)[-1])
    count = 0
    for match in re.finditer(rf"^\s*(\d+)\s+\S+\s+{SRAM}\s*$", text, re.M):
        count = int(match.group(1))
    return chip, count


def read_liberty_area(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        match = re.search(r"^\s*area\s*:\s*([\d.]+)", handle.read(), re.M)
    return float(match.group(1))


def read_macro_size(lef, name):
    text = lef.read_text()
    body = text[text.index(f"MACRO {name}"):]
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups()
    return float(width), float(height)


def read_ports(netlist, module):
    """Port names of a module, with bus bits, from a Verilog netlist."""
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{module}\b", text, re.M).start()
    body = text[start:text.index("endmodule", start)]
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in re.split(r"\s*,\s*", names.strip()):
            name = name.strip().lstrip("\\").strip()
            if msb:
                ports += [(f"{name}[{bit}]", direction) for bit in range(int(lsb), int(msb) + 1)]
            else:
                ports.append((name, direction))
    return ports


def lane_outline(cell_area, sram_count, sram_size):
    """Lane width and height from utilization and the block's 3:1 rule."""
    sram_area = sram_count * sram_size[0] * sram_size[1]
    core_area = (cell_area + sram_area) / LANE_UTILIZATION
    # Solve 4w + channels = 3 (h + strip + north channel) with w h = core_area.
    fixed = 2 * LANE_CHANNEL + 2 * COLUMN_CHANNEL + COLUMN_WIDTH
    rim = 20.0 + NORTH_CHANNEL
    a = 4.0 / BLOCK_RATIO
    b = fixed / BLOCK_RATIO - rim
    width = (-b + math.sqrt(b * b + 4 * a * core_area)) / (2 * a)
    width = max(width, 4 * sram_size[0] + 6 * SRAM_HALO + 30.0)
    height = core_area / width
    height = max(height, SRAM_LIFT + sram_size[1] + 30.0)
    width = snap(width + 2 * LANE_MARGIN, GRID)
    height = snap(height + 2 * LANE_MARGIN, 4 * ROW)
    return width, height, core_area


def write_lane(args):
    reports = Path(args.reports)
    chip, count = read_synth_area(reports)
    platform = Path(args.platform)
    sram_lib_area = read_liberty_area(platform / "lib/NLDM" / f"{SRAM}.lib")
    sram_size = read_macro_size(platform / "lef" / f"{SRAM}.lef", SRAM)
    cell_area = chip - count * sram_lib_area
    if count != 4:
        sys.exit(f"floorplan: expected 4 SRAMs in the lane, found {count}")
    width, height, core_area = lane_outline(cell_area, count, sram_size)
    print(f"floorplan: lane cells {cell_area:.0f} um2, SRAMs {count} x {sram_size[0]} x {sram_size[1]} um")
    print(f"floorplan: the netlist alone gives {width} x {height} um; the frozen outline is {FROZEN_LANE[0]} x {FROZEN_LANE[1]} um")

    # Keep the frozen outline while the netlist fits it near the starting utilization
    width, height = FROZEN_LANE
    core = (LANE_MARGIN, LANE_MARGIN, round(width - LANE_MARGIN, 3), round(height - LANE_MARGIN, 3))
    core_width = core[2] - core[0]
    start = (cell_area + count * sram_size[0] * sram_size[1]) / (core_width * (core[3] - core[1]))
    if start > FROZEN_UTILIZATION_MAX:
        sys.exit(f"floorplan: the netlist fills {100 * start:.1f}% of the frozen lane core, over {100 * FROZEN_UTILIZATION_MAX:.0f}%")
    print(f"floorplan: lane {width} x {height} um, core {core_width * (core[3] - core[1]):.0f} um2"
          f" ({100 * (cell_area + count * sram_size[0] * sram_size[1]) / (core_width * (core[3] - core[1])):.1f}% utilization)")

    # Share the free width: a strip at each edge and twice that in the middle
    free = core_width - 4 * sram_size[0]
    strip = snap_down(free / 4, GRID)
    west_a = round(core[0] + strip, 3)
    west_b = round(west_a + sram_size[0], 3)
    east_b = round(core[2] - strip - sram_size[0], 3)
    east_a = round(east_b - sram_size[0], 3)
    sram_y = snap(core[1] + SRAM_LIFT, ROW)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_if_changed(out / "ppk_lane.mk",
        f"export DIE_AREA = 0 0 {width} {height}\n"
        f"export CORE_AREA = {core[0]} {core[1]} {core[2]} {core[3]}\n")

    north = height
    east = width
    middle = round(width / 2, 3)
    tcl = f"""# ppk_lane floorplan

source $::env(PROJECT_ROOT)/flow/floorplan/place_by_query.tcl

# Place the pack pair back to back in the west, pins facing the logic
place_sram_pair {{u_pack.*}} {west_a} {sram_y}

# Place the unpack pair back to back in the east, pins facing the logic
place_sram_pair {{u_locate.*}} {east_a} {sram_y}

# Place the clock at the middle of the north edge
place_pin -pin_name clk_core -layer M5 -location {{{middle} {north}}} -pin_size {{0.024 0.24}} -force_to_die_boundary

# Place the pack ports over the pack pair
spread_pins {{bf_pk_*}} north M5 {core[0] + 1.0:.3f} {middle - 1.0:.3f} {north}

# Place the unpack ports over the unpack pair
spread_pins {{bf_up_* bf_ur_*}} north M5 {middle + 1.0:.3f} {core[2] - 1.0:.3f} {north}

# Place the fabric-facing ports on the east edge from the south corner
spread_pins {{bank0_* bank1_* fill_* slot_* tx_* ring_* scan_* rst_* lane_id* clk_ring}} east M4 {core[1] + 1.0:.3f} {core[3] - 1.0:.3f} {east} {EAST_PIN_PITCH}
"""
    write_if_changed(out / "ppk_lane.tcl", tcl)


def write_block(args):
    platform = Path(args.platform)
    sram_size = read_macro_size(platform / "lef" / f"{SRAM}.lef", SRAM)
    lane_size = read_macro_size(Path(args.lane_lef), "ppk_lane")
    lane_ports = read_ports(args.lane_netlist, "ppk_lane")

    # Size the bus strip from lane 0's fabric nets and the west-edge nets
    fabric = [name for name, _ in lane_ports if not name.startswith(("bf_", "clk_"))]
    nets = len(fabric) + WEST_NETS
    tracks = sum(1.0 / pitch for pitch in TRACK_PITCHES.values()) * (1 - ROUTING_ADJUSTMENT)
    tracks -= (1.0 / TRACK_PITCHES["M6"]) * M6_STRAP_SHARE
    strip = snap(nets / (tracks * STRIP_OCCUPANCY), 4 * ROW)
    print(f"floorplan: bus strip carries {nets} nets on {tracks:.1f} tracks/um: {strip} um")

    # Stack the block: strip, lanes, north channel; the column needs two rows of banks
    lane_w, lane_h = lane_size
    sram_w, sram_h = sram_size
    height = strip + lane_h + NORTH_CHANNEL
    bank_rows = 2 * sram_h + 3 * SRAM_HALO + PORT_BAND + NORTH_CHANNEL
    height = snap(max(height, bank_rows), 4 * ROW)

    # Set the outer lanes' banks beside them, between two channels, pins facing away from the lane
    # With the pins facing lane 0 across one 12 um channel, that channel carried the lane's strip
    # nets, the bank wires and the column's write nets to the banks, and global routing overflowed
    # at 747 units, most on M6 over bank 0 (top-place-10). The second channel takes the bank wires.
    outer = BANK_CHANNEL + sram_w + BANK_CHANNEL
    column = max(COLUMN_WIDTH, BLOCK_RATIO * height - 4 * lane_w - 2 * outer - 2 * COLUMN_CHANNEL)
    column = snap(column, GRID)
    lane_y = snap(height + LANE_MARGIN - NORTH_CHANNEL - lane_h, ROW)
    lane_x = [LANE_MARGIN]
    lane_x.append(lane_x[0] + lane_w + outer)
    column_x = round(lane_x[1] + lane_w + COLUMN_CHANNEL, 3)
    lane_x.append(column_x + column + COLUMN_CHANNEL)
    lane_x.append(lane_x[2] + lane_w + outer)
    lane_x = [snap(x, GRID) for x in lane_x]

    # Widen the core to the last lane, which the grid may have pushed east
    width = snap(max(4 * lane_w + 2 * outer + 2 * COLUMN_CHANNEL + column, lane_x[3] + lane_w - LANE_MARGIN), GRID)
    height = round(height + 2 * LANE_MARGIN, 3)
    width = round(width + 2 * LANE_MARGIN, 3)
    print(f"floorplan: block {width} x {height} um ({width / height:.2f}:1), column {column} um")
    outer_x = [lane_x[0] + lane_w + BANK_CHANNEL, lane_x[3] - BANK_CHANNEL - sram_w]

    # Stack the outer banks from the lane's south corner, where its bank pins lie, bank 0 lowest
    outer_rows = [snap(lane_y + SRAM_HALO, 2.16)]
    outer_rows.append(snap(outer_rows[0] + sram_h + SRAM_HALO, 2.16))

    # Put one back-to-back pair in each row of the column, between two logic channels
    pair_x = column_x + (column - 2 * sram_w) / 2
    top_row = snap_down(height - LANE_MARGIN - NORTH_CHANNEL - sram_h - SRAM_HALO, ROW)
    bottom_row = snap_down(top_row - sram_h - SRAM_HALO, ROW)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_if_changed(out / "serin_ppk.mk",
        f"export DIE_AREA = 0 0 {width} {height}\n"
        f"export CORE_AREA = {LANE_MARGIN} {LANE_MARGIN} {round(width - LANE_MARGIN, 3)} {round(height - LANE_MARGIN, 3)}\n")

    # Lanes 0 and 1 face east, lanes 2 and 3 are mirrored
    middle = snap(column_x + column / 2, GRID)
    channels = " ".join(f"{a:.3f} {b:.3f}" for a, b in [
        (lane_x[0] + lane_w, outer_x[0]), (outer_x[0] + sram_w, lane_x[1]),
        (lane_x[1] + lane_w, column_x), (column_x + column, lane_x[2]),
        (lane_x[2] + lane_w, outer_x[1]), (outer_x[1] + sram_w, lane_x[3])])
    tcl = f"""# serin_ppk floorplan

source $::env(PROJECT_ROOT)/flow/floorplan/place_by_query.tcl

# Place the lanes in a row, 2 and 3 mirrored about the y axis
place_macro -macro_name u_lane0 -location {{{lane_x[0]} {lane_y}}} -orientation R0
place_macro -macro_name u_lane1 -location {{{lane_x[1]} {lane_y}}} -orientation R0
place_macro -macro_name u_lane2 -location {{{lane_x[2]} {lane_y}}} -orientation MY
place_macro -macro_name u_lane3 -location {{{lane_x[3]} {lane_y}}} -orientation MY

# Place the banks of lanes 0 and 3 beside them, pins facing the channel on their far side
# In the column the lane's bank address took about 700 ps of wire to lane 3's far bank (top-final-1).
# Every bank is flipped about the x axis, which puts its address and enable pins at its bottom
# edge, nearer the lane's bank pins: at the top edge, u_bank1's address missed by 99 ps after the
# tree (top-final-2).
place_sram u_bank0.* {outer_x[0]:.3f} {outer_rows[0]:.3f} R180
place_sram u_bank1.* {outer_x[0]:.3f} {outer_rows[1]:.3f} R180
place_sram u_bank6.* {outer_x[1]:.3f} {outer_rows[0]:.3f} MX
place_sram u_bank7.* {outer_x[1]:.3f} {outer_rows[1]:.3f} MX

# Place the banks of lanes 1 and 2 in the column, back to back, bank 0 of each lane lowest
place_sram_pair {{u_bank2.* u_bank4.*}} {pair_x:.3f} {bottom_row} 1
place_sram_pair {{u_bank3.* u_bank5.*}} {pair_x:.3f} {top_row} 1

# Keep cells out of the channels beside the lanes
# The channels carry buses only. With cells allowed there, placement put bus repeaters on both
# sides of lane 2, and global routing took lane 3's buses straight across it (top-route-1).
# The blockages are soft: hard ones left 189 repair buffers that legalization could not move
# out of the channels' 190 um length.
foreach {{x0 x1}} {{{channels}}} {{
  set blockage [odb::dbBlockage_create [ord::get_db_block] [to_dbu $x0] [to_dbu {lane_y}] [to_dbu $x1] [to_dbu {lane_y + lane_h}]]
  $blockage setSoft
}}

# Place the clock at the middle of the north edge
place_pin -pin_name clk_core -layer M5 -location {{{middle} {height}}} -pin_size {{0.024 0.24}} -force_to_die_boundary

# Place each lane's fabric ports straight above its own pins
for {{set lane 0}} {{$lane < 4}} {{incr lane}} {{
  place_over_lane u_lane$lane bf$lane {height}
}}

# Place the codeword ports along the south edge under the column
spread_pins {{fs0_* fs1_* fs2_* fs3_*}} south {{M5 M7}} {column_x + 2.0:.3f} {column_x + column - 2.0:.3f} 0

# Place the ring, resets and scan on the west edge beside the strip
# Lane 0 lies 0.2 um from the core's west edge, so pins beside it had no room to turn down to
# the strip: in top-route-2 they were routed over the lane's blocked layers.
spread_pins {{ring_* clk_ring rst_* scan_*}} west M4 {LANE_MARGIN + 1.0:.3f} {lane_y - 1.0:.3f} 0
"""
    write_if_changed(out / "serin_ppk.tcl", tcl)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["lane", "block"])
    parser.add_argument("--reports", required=True, help="synthesis reports of the level")
    parser.add_argument("--out", required=True)
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--lane-lef", help="the lane's abstract LEF (block only)")
    parser.add_argument("--lane-netlist", help="the lane's netlist (block only)")
    args = parser.parse_args()
    if args.level == "lane":
        write_lane(args)
    else:
        write_block(args)


if __name__ == "__main__":
    main()
