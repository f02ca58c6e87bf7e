#!/usr/bin/env python3
"""Scan shift testbench and judge"""

import argparse
import re
import sys
from pathlib import Path

CHAINS_PER_LANE = 12
LANE_MODULE = "ppk_lane"
CLOCKS = ("clk_core", "clk_ring")
PERIOD_NS = 10
MARGIN = 128
MINIMUM_COMPARED = 384
FLIP_WORDS = 4
MINIMUM_TRANSITIONS = 16

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;")
HEADER = ["chain", "clock", "length", "inversions", "last"]


class ScanError(Exception):
    pass


def read_ports(netlist):
    """Return the module name and the ordered ports of a netlist's first module."""
    module = None
    ports = []
    with open(netlist, errors="replace") as lines:
        for line in lines:
            if module is None:
                match = re.match(r"^\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                continue
            match = PORT.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
                ports.append((direction, name, width))
            elif re.match(r"^\s*(wire|endmodule)\b", line) or re.match(r"^\s*\w+\s+\\?\S+\s*\(", line):
                break
    if module is None:
        raise ScanError(f"no module in {netlist}")
    return module, ports


def read_report(path):
    """Return {chain: (clock, length, inversions, last)} from a scan_chains.txt report."""
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != HEADER:
        raise ScanError(f"{path}: no chain report header")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not all(field.isdigit() for field in (fields[0], fields[2], fields[3])):
            raise ScanError(f"{path}:{number}: cannot parse '{line}'")
        chain = int(fields[0])
        if chain in rows:
            raise ScanError(f"{path}:{number}: chain {chain} listed twice")
        rows[chain] = (fields[1], int(fields[2]), int(fields[3]), fields[4])
    if not rows:
        raise ScanError(f"{path}: no chains")
    return rows


def count_lanes(netlist):
    """Count the lane instances in a netlist."""
    text = Path(netlist).read_text(errors="replace")
    return len(re.findall(r"^\s*" + LANE_MODULE + r"\s+(?:#\(.*?\)\s*)?\\?\S+\s*\(", text, re.M))


def expected_chains(ports, netlist, report, lane_report):
    """Return the chains to check, one per scan_out bit."""
    widths = {name: width for _, name, width in ports}
    if widths.get("scan_in") != widths.get("scan_out") or not widths.get("scan_out"):
        raise ScanError("the netlist has no matching scan_in and scan_out buses")
    width = widths["scan_out"]

    # Own chains first, then each lane's chains on its slice of the bus
    chains = {}
    for chain, (clock, length, inversions, last) in read_report(report).items():
        chains[chain] = dict(clock=clock, length=length, inversions=inversions, last=last, owner="own")
    if lane_report:
        lanes = count_lanes(netlist)
        if lanes == 0:
            raise ScanError(f"no {LANE_MODULE} instance in {netlist}")
        lane_rows = read_report(lane_report)
        for lane in range(lanes):
            for chain, (clock, length, inversions, last) in lane_rows.items():
                bit = CHAINS_PER_LANE * lane + chain
                if bit in chains:
                    raise ScanError(f"chain {bit} is claimed by lane {lane} and by the top report")
                chains[bit] = dict(clock=clock, length=length, inversions=inversions, last=last,
                                   owner=f"lane {lane} chain {chain}")

    missing = [bit for bit in range(width) if bit not in chains]
    if missing:
        raise ScanError("no report entry for chains " + ", ".join(map(str, missing)))
    extra = sorted(bit for bit in chains if bit >= width)
    if extra:
        raise ScanError("reported chains outside scan_out: " + ", ".join(map(str, extra)))
    for bit, chain in chains.items():
        if chain["length"] < 1:
            raise ScanError(f"chain {bit} has length {chain['length']}")
    return width, chains


def write_bench(module, ports, width, cycles, seed, out):
    """Write a testbench that shifts random bits into every chain and traces scan_out."""
    names = {name for _, name, _ in ports}
    for needed in ("scan_en",) + CLOCKS:
        if needed not in names:
            raise ScanError(f"{module} has no port {needed}")

    declarations = []
    connections = []
    drives = []
    for direction, name, width_bits in ports:
        vector = f"[{width_bits - 1}:0] " if width_bits else ""
        declarations.append(f"  logic {vector}{name};")
        connections.append(f"    .{name}({name})")
        if direction == "input" and name not in CLOCKS + ("scan_en", "scan_in"):
            drives.append(f"    {name} = '0;")
        elif direction == "inout":
            raise ScanError(f"{module} has an inout port {name}")

    words = (width + 31) // 32
    random_bits = ", ".join("$random(seed)" for _ in range(words))
    flips = " & ".join(f"{{{random_bits}}}" for _ in range(FLIP_WORDS))
    half = PERIOD_NS / 2
    text = f"""// Scan shift testbench of {module}
// Written by tests/scan/scan_bench.py from the netlist's ports

`timescale 1ns/10ps

module scan_tb;

{chr(10).join(declarations)}

  integer seed = {seed};
  integer trace;
  integer cycle;

  {module} dut (
{("," + chr(10)).join(connections)}
  );

  // Run both clocks together
  initial begin
    clk_core = 1'b0;
    clk_ring = 1'b0;
    #{half};
    forever begin
      clk_core = 1'b1;
      clk_ring = 1'b1;
      #{half};
      clk_core = 1'b0;
      clk_ring = 1'b0;
      #{half};
    end
  end

  // Shift for {cycles} cycles, tracing scan_in and scan_out while the clocks are low
  // Flip each scan_in bit with a chance of one in {2 ** FLIP_WORDS}. A low-transition fill
  // keeps the functional logic quiet and the simulation two to three times faster.
  initial begin
{chr(10).join(drives)}
    scan_en = 1'b1;
    scan_in = {{{random_bits}}};
    trace = $fopen("scan_trace.txt", "w");
    #2;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      if (cycle > 0) begin
        scan_in = scan_in ^ ({flips});
      end
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
      if (cycle % 250 == 0) begin
        $display("scan: cycle %0d of {cycles}", cycle);
        $fflush;
      end
      #{PERIOD_NS};
    end
    $fclose(trace);
    $display("scan: shifted {cycles} cycles");
    $finish;
  end

endmodule
"""
    Path(out).write_text(text)


def bench(args):
    module, ports = read_ports(args.netlist[0])
    width, chains = expected_chains(ports, args.netlist[0], args.report, args.lane_report)
    longest = max(chain["length"] for chain in chains.values())
    cycles = 2 * longest + MARGIN
    out = Path(args.out)
    write_bench(module, ports, width, cycles, args.seed, out / "scan_tb.sv")

    # Record what the judge expects
    with open(out / "scan_expected.txt", "w") as table:
        table.write(f"# {module}, {width} chains, {cycles} cycles\n")
        for bit in sorted(chains):
            chain = chains[bit]
            table.write(f"{bit} {chain['clock']} {chain['length']} {chain['inversions']} "
                        f"{chain['owner'].replace(' ', '_')} {chain['last']}\n")
    print(f"scan: {module}, {width} chains up to {longest} flops, {cycles} cycles")
    return 0


def read_trace(path, width):
    """Return the scan_in bits, and the known mask and value of scan_out, as integers by bit."""
    inputs = [0] * width
    known = [0] * width
    values = [0] * width
    cycles = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        fields = line.split()
        if len(fields) != 3 or int(fields[0]) != cycles or len(fields[1]) != width or len(fields[2]) != width:
            raise ScanError(f"{path}:{number}: cannot parse trace line")
        for bit in range(width):
            driven = fields[1][width - 1 - bit]
            seen = fields[2][width - 1 - bit]
            if driven not in "01":
                raise ScanError(f"{path}:{number}: scan_in[{bit}] is '{driven}'")
            inputs[bit] |= int(driven) << cycles
            if seen in "01":
                known[bit] |= 1 << cycles
                values[bit] |= int(seen) << cycles
        cycles += 1
    return cycles, inputs, known, values


def follows(source, known, value, delay, inverted, cycles):
    """Tell whether scan_out equals the source delayed by delay cycles from then on."""
    window = ((1 << cycles) - 1) ^ ((1 << delay) - 1)
    if known & window != window:
        return False
    expected = (source << delay) ^ (window if inverted else 0)
    return (value ^ expected) & window == 0


def search(inputs, known, value, cycles):
    """Find every scan_in, delay and polarity that scan_out follows."""
    found = []
    for delay in range(1, cycles - MINIMUM_COMPARED + 1):
        window = ((1 << cycles) - 1) ^ ((1 << delay) - 1)
        if known & window != window:
            continue
        for bit, source in enumerate(inputs):
            for inverted in (False, True):
                if follows(source, known, value, delay, inverted, cycles):
                    found.append((bit, delay, inverted))
    return found


def judge(args):
    lines = Path(args.expected).read_text().splitlines()
    header = re.match(r"^# (\w+), (\d+) chains, (\d+) cycles$", lines[0]) if lines else None
    if not header:
        raise ScanError(f"{args.expected}: no header")
    width, planned = int(header.group(2)), int(header.group(3))
    cycles, inputs, known, values = read_trace(args.trace, width)
    if cycles != planned:
        raise ScanError(f"the trace holds {cycles} of {planned} cycles")

    failures = 0
    for line in lines[1:]:
        bit, clock, length, inversions, owner, last = line.split(maxsplit=5)
        bit, length, inversions = int(bit), int(length), int(inversions)
        owner = owner.replace("_", " ")
        inverted = inversions % 2 == 1
        polarity = "inverted" if inverted else "true"
        name = f"chain {bit} ({owner}, {clock}, {length} flops, {polarity})"
        compared = cycles - length
        source = inputs[bit] & ((1 << compared) - 1)
        transitions = bin((source ^ (source >> 1)) & ((1 << (compared - 1)) - 1)).count("1")
        if transitions < MINIMUM_TRANSITIONS:
            failures += 1
            print(f"scan: FAIL {name}: {transitions} transitions in the {compared} bits shifted through")
            continue
        if follows(inputs[bit], known[bit], values[bit], length, inverted, cycles):
            print(f"scan: pass {name}, {compared} bits with {transitions} transitions back "
                  f"after {length} cycles")
            continue

        # Say what scan_out does instead
        failures += 1
        found = search(inputs, known[bit], values[bit], cycles)
        if found:
            what = "; ".join(f"follows scan_in[{source}] after {delay} cycles, "
                             f"{'inverted' if flipped else 'true'}" for source, delay, flipped in found)
        else:
            unknown = cycles - length - bin(known[bit] >> length).count("1")
            what = f"follows no scan_in, {unknown} unknown samples after cycle {length}"
        print(f"scan: FAIL {name}: {what}")

    print(f"scan: {width - failures} of {width} chains pass")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bench_parser = commands.add_parser("bench")
    bench_parser.add_argument("--netlist", nargs="+", required=True, help="the netlist under test first")
    bench_parser.add_argument("--report", required=True, help="scan_chains.txt of the netlist under test")
    bench_parser.add_argument("--lane-report", help="scan_chains.txt of the lane, for the top")
    bench_parser.add_argument("--seed", type=int, default=1)
    bench_parser.add_argument("--out", required=True)
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("--expected", required=True)
    judge_parser.add_argument("--trace", required=True)
    args = parser.parse_args()
    try:
        return bench(args) if args.command == "bench" else judge(args)
    except (ScanError, OSError, ValueError) as error:
        print(f"scan: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
