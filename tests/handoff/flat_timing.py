#!/usr/bin/env python3
"""Flat timing across the top and its lanes"""

import argparse
import re
import sys
from pathlib import Path

import flat

MODES = ("func", "func_eol", "shift", "shift_eol")
CORNERS = ("slow", "fast")
RESULT = re.compile(r"^result (setup|hold) wns (\S+) tns (\S+) violators (\d+)$")
ANNOTATION = re.compile(r"^annotation unannotated (\d+) partial (\d+)$")


def parse_summary(path):
    results = {}
    for line in Path(path).read_text().splitlines():
        annotation = ANNOTATION.match(line)
        if annotation:
            results["annotation"] = (int(annotation.group(1)), int(annotation.group(2)))
            continue
        match = RESULT.match(line)
        if not match:
            raise ValueError(f"unparsed line in {path}: {line!r}")
        wns, tns = float(match.group(2)), float(match.group(3))
        if abs(wns) > 1e9:
            raise ValueError(f"{match.group(1)} has no constrained endpoint in {path}")
        results[match.group(1)] = (wns, tns, int(match.group(4)))
    if set(results) != {"setup", "hold", "annotation"}:
        raise ValueError(f"{path} lacks setup, hold or the annotation count")
    return results


def worst_endpoints(paths_file, count, violated_only):
    """First rows of each path group's endpoint table, with the group"""
    rows = []
    left = 0
    group = ""
    for line in Path(paths_file).read_text().splitlines():
        if " group " in line and line.startswith(("max_delay", "min_delay")):
            group = line.strip()
        elif line.split()[:1] == ["Endpoint"] and line.rstrip().endswith("Slack"):
            left = count
        elif not line.strip() or line.startswith(" "):
            left = 0
        elif left and line[:1] != "-" and ("VIOLATED" in line or not violated_only):
            rows.append(f"{group:<32} {line}")
            left -= 1
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flat.add_design_arguments(parser)
    parser.add_argument("--out", type=Path, default=flat.ROOT / "build" / "handoff" / "flat_timing")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--core-period", help="ps, overrides clk_core (for the failing run)")
    args = parser.parse_args()

    # Check the inputs
    if not flat.check_inputs(args):
        print("FLAT FAIL: missing input")
        return 1

    # Run one session a mode and corner
    sessions = [(mode, corner) for mode in args.modes.split(",") for corner in CORNERS]
    extra = {"PPK_CORE_PERIOD": args.core_period} if args.core_period else {}
    runs = flat.run_sessions(args, "flat_timing.tcl", sessions, args.out, extra)

    # Collect the results
    failures = []
    table = []
    for mode, corner in sessions:
        code, log = runs[(mode, corner)]
        stem = args.out / f"{mode}_{corner}"
        if code != 0:
            failures.append(f"{mode} {corner}: sta exit {code}")
            flat.tail(log)
            continue
        try:
            results = parse_summary(stem.with_suffix(".summary"))
        except (OSError, ValueError) as error:
            failures.append(f"{mode} {corner}: {error}")
            continue
        unannotated, partial = results["annotation"]
        if unannotated or partial:
            failures.append(f"{mode} {corner}: {unannotated} loaded drivers without parasitics, {partial} partly annotated")
        for check in ("setup", "hold"):
            wns, tns, violators = results[check]
            table.append((mode, corner, check, wns, tns, violators))
            if wns < 0:
                failures.append(f"{mode} {corner} {check}: WNS {wns:.2f} ps, {violators} endpoints")

        # Print the worst endpoint of each group, and more where one fails
        failing = results["setup"][0] < 0 or results["hold"][0] < 0
        for row in worst_endpoints(stem.with_suffix(".paths"), 5 if failing else 1, failing):
            print(f"  {mode} {corner} | {row}")

    # Print the table
    print()
    print(f"{'mode':<10} {'corner':<6} {'check':<6} {'WNS ps':>10} {'TNS ps':>12} {'violators':>9}")
    for mode, corner, check, wns, tns, violators in table:
        print(f"{mode:<10} {corner:<6} {check:<6} {wns:>10.2f} {tns:>12.2f} {violators:>9d}")
    print(f"paths and logs: {args.out}")
    if failures:
        for failure in failures:
            print(f"fail: {failure}")
        print("FLAT FAIL")
        return 1
    print("FLAT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
