#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

# Run inside OpenROAD: openroad -python -exit check_floorplan.py -- ARGS

import argparse
import re
import sys
from pathlib import Path

import odb

PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
LEFS = ["lef/asap7_tech_1x_201209.lef", "lef/asap7sc7p5t_28_L_1x_220121a.lef",
        "lef/asap7sc7p5t_28_R_1x_220121a.lef", "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
        "lef/fakeram_256x128.lef"]
SRAM = "fakeram_256x128"

# Lane targets
UTILIZATION_START = 53.0
UTILIZATION_PLACED_MAX = 75.0
SRAM_LIFT = (8.0, 12.0)
SRAM_HALO = 2.0
FABRIC_SPAN = 0.6
CLOCK_SPAN = 0.1
CHAIN_COUNT = 12
CHAIN_LENGTH_MAX = 1100

# Block targets
BANK_CHANNEL_MIN = 10.0
CHANNEL_MAX = 12.0
CHANNEL_COUNT = 6
BANK_DISTANCE_MAX = 200.0
LANES_WEST = (0, 1)
OUTER_LANES = (0, 3)
MAX_LAYER = {"ppk_lane": "M6", "serin_ppk": "M7"}

failures = []


def check(ok, name, detail):
    print(f"{'pass' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def load(db_path, extra_lefs):
    db = odb.dbDatabase.create()
    if db_path.suffix == ".odb":
        odb.read_db(db, str(db_path))
        return db
    for lef in LEFS:
        odb.read_lef(db, str(PLATFORM / lef))
    for lef in extra_lefs:
        odb.read_lef(db, lef)
    odb.dbChip.create(db, db.getTech())
    odb.read_def(db.getTech(), str(db_path))
    return db


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def check_outline(block, outline):
    """Die and core against the generated floorplan."""
    die = box_um(block, block.getDieArea())
    text = Path(outline).read_text()
    expected = [float(v) for v in re.search(r"DIE_AREA\s*=\s*(.*)", text).group(1).split()]
    check(all(abs(a - b) < 0.01 for a, b in zip(die, expected)), "outline",
          f"die {die[2]:.3f} x {die[3]:.3f} um, floorplan {expected[2]} x {expected[3]} um")


def check_utilization(block, synth_reports):
    core = box_um(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif not master.isFiller() and not master.getName().startswith("TAPCELL"):
            cells += area
    placed = 100 * (cells + macros) / core_area
    check(placed <= UTILIZATION_PLACED_MAX, "placed utilization",
          f"{placed:.1f}% of {core_area:.0f} um2 (at most {UTILIZATION_PLACED_MAX}%)")
    if synth_reports:
        text = (Path(synth_reports) / "synth_stat.txt").read_text()
        chip = float(re.findall(r"Chip area for module .*?: ([\d.]+)", text)[-1])
        sram_lib = 1375.941
        count = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == SRAM)
        start = 100 * (chip - count * sram_lib + macros) / core_area
        check(start <= UTILIZATION_START + 1.0, "starting utilization",
              f"{start:.1f}% from synthesis (target {UTILIZATION_START}%)")


def check_macros(block, level):
    """Macros inside the core, fixed, apart, and kept clear of cells."""
    core = box_um(block, block.getCoreArea())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in macros}
    for inst in macros:
        box = boxes[inst.getName()]
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER", "FIXED")
        check(inside and fixed, f"macro {inst.getName()}",
              f"at {box[0]:.3f} {box[1]:.3f} {inst.getOrient()}, {'inside' if inside else 'outside'} the core, {inst.getPlacementStatus()}")
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if min(boxes[a][2], boxes[b][2]) - max(boxes[a][0], boxes[b][0]) > 1e-3
                and min(boxes[a][3], boxes[b][3]) - max(boxes[a][1], boxes[b][1]) > 1e-3]
    check(not overlaps, "macro overlap", f"{len(overlaps)} overlapping pairs {overlaps[:3]}")

    # Keep cells out of the halo
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        cell = box_um(block, inst.getBBox())
        for name, box in boxes.items():
            if (cell[0] < box[2] + SRAM_HALO - 1e-3 and cell[2] > box[0] - SRAM_HALO + 1e-3
                    and cell[1] < box[3] + SRAM_HALO - 1e-3 and cell[3] > box[1] - SRAM_HALO + 1e-3):
                intruders.append(inst.getName())
                break
    check(not intruders, "macro keep-out", f"{len(intruders)} cells within {SRAM_HALO} um of a macro {intruders[:3]}")
    return boxes


def check_lane_srams(block, boxes):
    """Pack pair west, unpack pair east, back to back, about 10 um above the south edge."""
    core = box_um(block, block.getCoreArea())
    middle = (core[0] + core[2]) / 2
    for label, prefix, west in (("pack pair", "u_pack.", True), ("unpack pair", "u_locate.", False)):
        pair = sorted((name for name in boxes if name.startswith(prefix)), key=lambda n: boxes[n][0])
        if len(pair) != 2:
            check(False, f"{label} orientation", f"found {len(pair)} SRAMs under {prefix}")
            continue
        insts = [block.findInst(name) for name in pair]
        orients = [inst.getOrient() for inst in insts]
        left, right = (boxes[name] for name in pair)
        back_to_back = orients == ["R0", "MY"] and abs(left[2] - right[0]) < 0.01
        check(back_to_back, f"{label} orientation", f"{orients}, gap {right[0] - left[2]:.3f} um")
        lift = left[1] - core[1]
        check(SRAM_LIFT[0] <= lift <= SRAM_LIFT[1] and abs(left[1] - right[1]) < 0.01, f"{label} height",
              f"{lift:.2f} um above the core's south edge")
        side = right[2] <= middle if west else left[0] >= middle
        check(side, f"{label} side", f"x {left[0]:.1f} to {right[2]:.1f} um, {'west' if west else 'east'} of {middle:.1f}")


def pin_center(block, bterm):
    for pin in bterm.getBPins():
        box = pin.getBBox()
        return microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2)
    return None


def check_lane_pins(block):
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    wrong = []
    unplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        center = pin_center(block, bterm)
        if center is None:
            unplaced.append(name)
            continue
        x, y = center
        if name.startswith("bf_") or name == "clk_core":
            if abs(y - die[3]) > 0.5:
                wrong.append(name)
        elif abs(x - die[2]) > 0.5 or y > die[1] + FABRIC_SPAN * height:
            wrong.append(name)
    check(not unplaced, "pins placed", f"{len(unplaced)} unplaced {unplaced[:3]}")
    check(not wrong, "pin sides", f"{len(wrong)} ports off their edge {wrong[:3]}")
    clock = pin_center(block, block.findBTerm("clk_core"))
    off = abs(clock[0] - (die[0] + width / 2)) if clock else width
    check(off <= CLOCK_SPAN * width, "clock pin", f"clk_core {off:.1f} um from the middle of the north edge")


def pin_box(block, iterms):
    """Bounding box of some instance pins, in microns."""
    boxes = [box_um(block, iterm.getBBox()) for iterm in iterms]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def box_center(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def check_top_banks(block, boxes):
    """Each lane's banks in its own half and near its bank pins, pins facing a channel, those of lanes 0 and 3 away from their lane."""
    lanes = {int(name[6:]): block.findInst(name) for name in boxes if re.fullmatch(r"u_lane\d+", name)}
    banks = {int(re.match(r"u_bank(\d+)\.", name).group(1)): block.findInst(name) for name in boxes if re.match(r"u_bank\d+\.", name)}
    if len(lanes) != 4 or len(banks) != 8:
        check(False, "bank placement", f"found {len(lanes)} lanes and {len(banks)} banks")
        return
    middle = (boxes[lanes[1].getName()][2] + boxes[lanes[2].getName()][0]) / 2
    print(f"column middle at x {middle:.1f} um")
    for number in sorted(banks):
        bank = banks[number]
        lane = lanes[number // 2]
        bank_box = boxes[bank.getName()]
        # Measure from the lane's address pins, whose path ends late in the cycle
        address_pins = pin_box(block, [i for i in bank.getITerms() if i.getMTerm().getName().startswith("addr_in")])
        lane_pins = pin_box(block, [i for i in lane.getITerms() if i.getMTerm().getName().startswith(f"bank{number % 2}_addr")])
        (bx, by), (lx, ly) = box_center(address_pins), box_center(lane_pins)
        distance = abs(bx - lx) + abs(by - ly)
        faces_west = bx < (bank_box[0] + bank_box[2]) / 2
        edge = bank_box[0] if faces_west else bank_box[2]

        # Measure the free width in front of the pins
        front = []
        for name, box in boxes.items():
            if name == bank.getName() or min(box[3], bank_box[3]) - max(box[1], bank_box[1]) <= 1e-3:
                continue
            if faces_west and box[2] <= edge + 1e-3:
                front.append(edge - box[2])
            elif not faces_west and box[0] >= edge - 1e-3:
                front.append(box[0] - edge)
        core = box_um(block, block.getCoreArea())
        front.append(edge - core[0] if faces_west else core[2] - edge)
        channel = min(front)
        lane_number = number // 2
        # Judge the half by the bank's centre, since a pair's joint can only lie on the site grid
        west_half = (bank_box[0] + bank_box[2]) / 2 < middle
        side_ok = west_half == (lane_number in LANES_WEST)
        outer_ok = lane_number not in OUTER_LANES or faces_west != (lane_number in LANES_WEST)
        ok = channel >= BANK_CHANNEL_MIN and side_ok and outer_ok and distance <= BANK_DISTANCE_MAX
        check(ok, f"bank {number}", f"{bank.getName()} {bank.getOrient()}, pins face {'west' if faces_west else 'east'} onto "
              f"{channel:.1f} um, {'west' if west_half else 'east'} half, {distance:.1f} um from u_lane{lane_number}'s bank{number % 2}_addr")


def check_top_channels(block, boxes):
    """Every plain channel at most 12 um wide: the cell-free channels beside the lanes and the north channel."""
    channels = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages()]
    check(len(channels) == CHANNEL_COUNT, "channel count", f"{len(channels)} placement blockages, {CHANNEL_COUNT} expected")
    for box in sorted(channels):
        width = min(box[2] - box[0], box[3] - box[1])
        check(width <= CHANNEL_MAX + 1e-3, "channel width",
              f"x {box[0]:.2f} to {box[2]:.2f} um, y {box[1]:.2f} to {box[3]:.2f} um: {width:.2f} um")
    core = box_um(block, block.getCoreArea())
    lanes = [name for name in boxes if re.fullmatch(r"u_lane\d+", name)]
    check(len(lanes) == 4, "north channel lanes", f"found {len(lanes)} lanes")
    for name in sorted(lanes):
        north = core[3] - boxes[name][3]
        check(north <= CHANNEL_MAX + 1e-3, "north channel", f"{name} to the core's north edge: {north:.2f} um")


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return ""
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return ""
    return ""


def scan_loads(net, parity=0, depth=0):
    """SI pins that a net reaches through buffers and inverters, with the inversions on the way."""
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        pin = iterm.getMTerm().getName()
        master = iterm.getInst().getMaster().getName()
        if pin == "SI":
            found.append((iterm, parity))
        elif depth < 64 and re.match(r"(BUF|HB|INV)", master) and pin == "A":
            after = iterm.getInst().findITerm("Y").getNet()
            if after is not None:
                found += scan_loads(after, parity + (1 if master.startswith("INV") else 0), depth + 1)
    return found


def check_chains(block, level):
    """Follow each chain from scan_in through SI and QN to scan_out."""
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
    check(not plain, "scan flops", f"{len(scan_flops)} scan flops, {len(plain)} without scan {plain[:3]}")
    chained = set()
    chains = []
    for bterm in block.getBTerms():
        match = re.match(r"scan_in\[(\d+)\]$", bterm.getName())
        if not match:
            continue
        members = []
        inversions = 0
        net = bterm.getNet()
        while net is not None and len(members) <= len(scan_flops):
            loads = scan_loads(net)
            if len(loads) != 1:
                break
            iterm, parity = loads[0]
            inst = iterm.getInst()
            members.append(inst)
            inversions += parity + 1
            net = inst.findITerm("QN").getNet()
        if members:
            chains.append((int(match.group(1)), members, inversions))
            chained.update(inst.getName() for inst in members)
    chains.sort(key=lambda item: item[0])
    expected = CHAIN_COUNT if level == "ppk_lane" else None
    if expected:
        check(len(chains) == expected, "chain count", f"{len(chains)} chains (expected {expected})")
    check(len(chained) == len(scan_flops), "flops on chains", f"{len(chained)} of {len(scan_flops)}")
    for bit, members, inversions in chains:
        clocks = {clock_root(inst.findITerm("CLK")) for inst in members}
        want = "clk_ring" if bit == min(item[0] for item in chains) else "clk_core"
        last = members[-1].getName()
        ends_on_sync = re.search(r"(^|\.)meta($|[^A-Za-z0-9_])", last) is not None
        ok = clocks == {want} and len(members) <= CHAIN_LENGTH_MAX and not ends_on_sync
        check(ok, f"chain {bit}", f"{len(members)} flops on {sorted(clocks)}, {inversions} inversions, last {last}")


def check_layers(block, settings, level):
    wanted = MAX_LAYER[level]
    given = settings.get("MAX_ROUTING_LAYER", "")
    check(given == wanted, "routing layers", f"MAX_ROUTING_LAYER {given or 'unset'} (expected {wanted})")
    tech = block.getDataBase().getTech()
    top = tech.findLayer(wanted).getRoutingLevel()
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.add(net.getName())
    check(not high, "wires above the top layer", f"{len(high)} nets above {wanted} {sorted(high)[:3]}")


def check_supplies(block):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check(not loose, "supply pins", f"{len(loose)} unconnected {loose[:3]}")


def check_reports(reports, logs):
    """Constraints and supplies as the flow reported them."""
    checks = Path(reports) / "placed_checks.txt"
    if not checks.exists():
        check(False, "flow reports", f"{checks} is missing")
        return
    text = checks.read_text()
    unconstrained = re.search(r"unconstrained endpoints (\d+)", text)
    check(unconstrained is not None and int(unconstrained.group(1)) == 0, "unconstrained endpoints",
          unconstrained.group(0) if unconstrained else "no count")
    for net in ("VDD", "VSS"):
        grid = re.search(rf"power grid {net} (\w+)", text)
        check(grid is not None and grid.group(1) == "connected", f"supply {net}", grid.group(0) if grid else "no result")
    unmatched = []
    for log in sorted(Path(logs).glob("*.log")):
        for line in log.read_text(errors="replace").splitlines():
            if re.search(r"\[WARNING STA-\d+\].*'[^']*' not found", line):
                unmatched.append(f"{log.name}: {line.strip()}")
    check(not unmatched, "constraints match", f"{len(unmatched)} unmatched {unmatched[:2]}")
    placement = [line for log in sorted(Path(logs).glob("3_*.log"))
                 for line in log.read_text(errors="replace").splitlines() if re.search(r"\[ERROR (DPL|GPL|MPL)-", line)]
    check(not placement, "legal placement", f"{len(placement)} placement errors {placement[:2]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="placed .odb or .def")
    parser.add_argument("--level", default="ppk_lane", choices=sorted(MAX_LAYER))
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--outline", help="the generated floorplan .mk")
    parser.add_argument("--synth-reports", help="synthesis reports of the level")
    parser.add_argument("--reports", help="the flow's reports of the level")
    parser.add_argument("--logs", help="the flow's logs of the level")
    parser.add_argument("--lef", action="append", default=[], help="further LEF for a DEF")
    args = parser.parse_args(sys.argv[1:] if sys.argv[1:2] != ["--"] else sys.argv[2:])

    db_path = Path(args.db)
    if not db_path.exists():
        check(False, "database", f"{db_path} is missing")
        sys.exit(1)
    print(f"check_floorplan: reading {db_path}")
    block = load(db_path, args.lef).getChip().getBlock()
    settings = read_settings(args.config)

    if args.outline:
        check_outline(block, args.outline)
    check_utilization(block, args.synth_reports)
    boxes = check_macros(block, args.level)
    if args.level == "ppk_lane":
        check_lane_srams(block, boxes)
        check_lane_pins(block)
    else:
        check_top_banks(block, boxes)
        check_top_channels(block, boxes)
    check_chains(block, args.level)
    check_layers(block, settings, args.level)
    check_supplies(block)
    if args.reports or args.logs:
        check_reports(args.reports, args.logs)

    print(f"check_floorplan: {len(failures)} failed" if failures else "check_floorplan: all passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
