#!/usr/bin/env python3
"""clk_core insertion delay and skew across the top and its lanes"""

import argparse
import sys
from pathlib import Path

import flat

CORNERS = ("slow", "fast")
INSERTION_MAX = 595.0
SKEW_MAX = 100.0


def read_sinks(path):
    sinks = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 5 or fields[0] != "sink":
            raise ValueError(f"unparsed line in {path}: {line!r}")
        sinks.append((fields[1], fields[2], float(fields[3]), float(fields[4])))
    if not sinks:
        raise ValueError(f"no sinks in {path}")
    return sinks


def read_pair(path):
    fields = Path(path).read_text().split()
    if len(fields) != 7 or fields[0] != "pair":
        raise ValueError(f"unparsed pair in {path}")
    return fields[1], float(fields[2]), fields[3], float(fields[4]), fields[5], float(fields[6])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flat.add_design_arguments(parser)
    parser.add_argument("--out", type=Path, default=flat.ROOT / "build" / "handoff" / "clock_insertion")
    parser.add_argument("--mode", default="func_eol", help="mode whose derates apply")
    parser.add_argument("--insertion-max", type=float, default=INSERTION_MAX, help="ps at the slow corner")
    parser.add_argument("--skew-max", type=float, default=SKEW_MAX, help="ps at every corner")
    parser.add_argument("--show", type=int, default=10, help="sinks to print")
    args = parser.parse_args()

    # Check the inputs
    if not flat.check_inputs(args):
        print("CLOCK INSERTION FAIL: missing input")
        return 1

    # Run one session a corner
    sessions = [(args.mode, corner) for corner in CORNERS]
    runs = flat.run_sessions(args, "clock_insertion.tcl", sessions, args.out)

    failures = []
    for mode, corner in sessions:
        code, log = runs[(mode, corner)]
        stem = args.out / f"{mode}_{corner}"
        if code != 0:
            failures.append(f"{corner}: sta exit {code}")
            flat.tail(log)
            continue
        try:
            sinks = read_sinks(stem.with_suffix(".sinks"))
            latest, late, earliest, early, common, credit = read_pair(stem.with_suffix(".pair"))
        except (OSError, ValueError) as error:
            failures.append(f"{corner}: {error}")
            continue

        # Judge the insertion delay at the slow corner
        by_late = sorted(sinks, key=lambda sink: -sink[2])
        inside = [sink[0].split("/")[0] for sink in sinks if sink[0].count("/") >= 2]
        lanes = sorted(set(inside))
        print(f"{corner}: {len(sinks)} clk_core sinks in mode {mode}, {len(sinks) - len(inside)} in the top "
              f"and {len(inside)} in {', '.join(lanes) or 'no instance'}")
        print(f"{corner}: insertion late {by_late[-1][2]:.1f} to {by_late[0][2]:.1f} ps")
        if corner == "slow":
            ok = by_late[0][2] <= args.insertion_max
            print(f"{'pass' if ok else 'FAIL'} insertion at slow: {by_late[0][2]:.1f} ps "
                  f"(at most {args.insertion_max:.0f} ps)")
            if not ok:
                over = sum(1 for sink in sinks if sink[2] > args.insertion_max)
                failures.append(f"insertion {by_late[0][2]:.1f} ps at slow, {over} sinks over {args.insertion_max:.0f} ps")
            for pin, cell, late_arrival, early_arrival in by_late[:args.show]:
                print(f"  latest  {late_arrival:8.1f} ps  {pin} ({cell})")

        # Judge the skew
        skew = late - early - credit
        ok = skew <= args.skew_max
        print(f"{'pass' if ok else 'FAIL'} skew at {corner}: {skew:.1f} ps (at most {args.skew_max:.0f} ps), "
              f"late {late:.1f} at {latest} less early {early:.1f} at {earliest}, "
              f"less {credit:.1f} ps of derate spread on their common path to {common}")
        print(f"  {corner}: late arrivals alone spread {by_late[0][2] - by_late[-1][2]:.1f} ps")
        for pin, cell, late_arrival, early_arrival in sorted(sinks, key=lambda sink: sink[3])[:args.show // 2]:
            print(f"  earliest {early_arrival:8.1f} ps  {pin} ({cell})")
        if not ok:
            failures.append(f"skew {skew:.1f} ps at {corner}")

    print(f"sinks and logs: {args.out}")
    if failures:
        for failure in failures:
            print(f"fail: {failure}")
        print("CLOCK INSERTION FAIL")
        return 1
    print("CLOCK INSERTION PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
