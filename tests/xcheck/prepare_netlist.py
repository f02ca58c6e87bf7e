#!/usr/bin/env python3
"""Netlist preparation for Icarus"""

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL|SRAM)\b")
MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;")
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);")
NETLIST_MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule\b", re.M | re.S)


def read_ports(cell_files):
    """Return the ordered port declarations of every RVT cell."""
    cells = {}
    for cell_file in cell_files:
        lines = Path(cell_file).read_text(errors="replace").splitlines()
        index = 0
        while index < len(lines):
            match = MODULE.match(lines[index])
            index += 1
            if not match or match.group(1) in cells:
                continue
            declarations = []
            while index < len(lines):
                declaration = DECLARATION.match(lines[index])
                if not declaration:
                    break
                declarations.append((declaration.group(1), declaration.group(2).strip()))
                index += 1
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            cells[match.group(1)] = (ports, declarations)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", nargs="+", required=True, help="kit cell Verilog files")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()
    out_dir = Path(args.out)
    texts = [Path(netlist).read_text(errors="replace") for netlist in args.netlist]

    # Drop parameter overrides on hardened blocks.
    # Synthesis writes the elaborated parameters of a black box (ppk_lane) on its instances,
    # and Icarus rejects them because the block's own netlist has none.
    without_parameters = set()
    for text in texts:
        for name, body in NETLIST_MODULE.findall(text):
            if not body.lstrip().startswith("#") and not re.search(r"\bparameter\b", body):
                without_parameters.add(name)
    netlist_files = []
    for position, (netlist, text) in enumerate(zip(args.netlist, texts)):
        dropped = 0
        for name in sorted(without_parameters):
            override = re.compile(r"^(\s*" + re.escape(name) + r")\s*#\((?:[^()]|\([^()]*\))*\)", re.M)
            text, count = override.subn(r"\1", text)
            dropped += count
        if dropped:
            path = out_dir / f"netlist{position}_{Path(netlist).name}"
            path.write_text(text)
            print(f"prepare_netlist: dropped {dropped} parameter overrides in {netlist}")
        else:
            path = Path(netlist)
        netlist_files.append(str(path))

    # Find the cells of other thresholds
    wanted = set()
    for text in texts:
        wanted.update(CELL.findall(text))
    cells = read_ports(args.cells)
    missing = sorted(f"{base}_ASAP7_75t_{flavour}" for base, flavour in wanted if base not in cells)
    if missing:
        print("prepare_netlist: no RVT model for " + ", ".join(missing))
        return 1

    # Write one module per cell around the RVT cell of the same function.
    # The kit has Verilog for the RVT cells only, and its files are read in place.
    shim_file = out_dir / "cell_shims.v"
    with open(shim_file, "w") as out:
        for base, flavour in sorted(wanted):
            ports, declarations = cells[base]
            if not ports:
                out.write(f"module {base}_ASAP7_75t_{flavour};\nendmodule\n\n")
                continue
            out.write(f"module {base}_ASAP7_75t_{flavour} ({', '.join(ports)});\n")
            for direction, names in declarations:
                out.write(f"  {direction} {names};\n")
            connections = ", ".join(f".{port}({port})" for port in ports)
            out.write(f"  {base}_ASAP7_75t_R u_cell ({connections});\n")
            out.write("endmodule\n\n")
    print(f"prepare_netlist: {len(wanted)} cells of other thresholds mapped to RVT models")

    # List the files to compile
    (out_dir / "netlist_files.txt").write_text("\n".join(netlist_files + [str(shim_file)]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
