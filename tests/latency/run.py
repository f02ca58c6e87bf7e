#!/usr/bin/env python3
# Unpack latency over every bench run

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
DESIGN = "designs/serin_ppk.json"
PROBE = "tests/latency/ppk_latency_probe.sv"
CELL_MODELS = ["tests/xcheck/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram_256x128.sv"]
PENDING = "tb/pending"
PENDING_NAME = "unpack_latency"
RUN_SECONDS = 300


class CheckError(Exception):
    pass


def say(text):
    print(f"latency: {text}", flush=True)


def expand(patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(REPO, pattern)))
        if not found:
            raise CheckError(f"no file matches {pattern}")
        files += [os.path.relpath(name, REPO) for name in found]
    return files


def read_setup():
    with open(os.path.join(REPO, DESIGN)) as handle:
        design = json.load(handle)
    bench = design["bench"]
    return {
        "files": CELL_MODELS + expand(design["files"]) + expand(bench["files"]) + [PROBE],
        "plusargs": list(bench["plusargs"]),
        "timescale": bench.get("timescale", "1ns/1ps"),
        "period_ns": design["clocks"][0]["period_ns"],
    }


# Build the bench with the probe as a second top

def build(setup, out_dir, jobs):
    obj_dir = os.path.join(out_dir, "obj")
    command = [
        "verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", setup["timescale"],
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
        "-Wno-ZERODLY", "--Mdir", obj_dir, "-o", "bench",
    ]

    # Build at -O0, which takes about a minute against ten or more at -O1. The runs then take about
    # four times as long, still a minute in all.
    command += ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1"] + setup["files"]
    digest = hashlib.sha256(" ".join(command).encode())
    for name in setup["files"]:
        with open(os.path.join(REPO, name), "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(obj_dir, "inputs.sha256")
    bench = os.path.join(obj_dir, "bench")

    # Reuse a bench built from the same sources
    if os.path.exists(bench) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        say(f"bench in {os.path.relpath(obj_dir, REPO)} is up to date")
        return bench

    if shutil.which("verilator") is None:
        raise CheckError("missing tool: verilator")
    shutil.rmtree(obj_dir, ignore_errors=True)
    os.makedirs(obj_dir)
    log = os.path.join(out_dir, "build.log")
    say(f"building the bench with the probe, log in {os.path.relpath(log, REPO)}")
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, cwd=REPO, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError(f"verilator failed, see {os.path.relpath(log, REPO)}")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    say(f"built in {time.time() - start:.0f} s")
    return bench


# Run

def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def run_one(bench, plusargs, period_ns, runs_dir):
    name = run_name(plusargs)
    log = os.path.join(runs_dir, f"{name}.log")
    command = [bench] + plusargs.split() + [f"+period_ns={period_ns}"]
    start = time.time()
    try:
        result = subprocess.run(command, cwd=REPO, capture_output=True, text=True, timeout=RUN_SECONDS)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode(errors="replace") + f"\nlatency: timed out after {RUN_SECONDS} s\n"
    seconds = time.time() - start
    with open(log, "w") as handle:
        handle.write(output)
    lines = output.splitlines()
    passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines) \
        and not any(re.match(r"%(Error|Fatal)", line) for line in lines)
    return {"name": name, "passed": passed, "seconds": seconds, "log": log,
            "lanes": [line for line in lines if line.startswith("LATENCY ")],
            "failures": [line for line in lines if line.startswith("BENCH FAIL")]}


def worst_of(lanes):
    found = [int(match[1]) for line in lanes if (match := re.search(r"worst (\d+) cycles", line))]
    return max(found, default=None)


def read_pending():
    rows = {}
    path = os.path.join(REPO, PENDING)
    if not os.path.exists(path):
        return rows
    for line in open(path):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        parts = key.split(":", 2)
        if parts[0] == PENDING_NAME and len(parts) == 3 and parts[1] == "bench":
            rows[parts[2]] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description="Run every bench run with the unpack latency probe.")
    parser.add_argument("--jobs", type=int, default=2, help="runs and build threads at a time")
    parser.add_argument("--out", default="build/latency", help="output folder")
    parser.add_argument("--only", action="append", help="run name, such as test=reads (repeatable)")
    args = parser.parse_args()

    out_dir = os.path.join(REPO, args.out)
    runs_dir = os.path.join(out_dir, "runs")
    os.makedirs(runs_dir, exist_ok=True)
    try:
        setup = read_setup()
        bench = build(setup, out_dir, args.jobs)
    except CheckError as error:
        say(f"FAIL {error}")
        return 1

    wanted = [plus for plus in setup["plusargs"] if not args.only or run_name(plus) in args.only]
    say(f"running {len(wanted)} bench runs, {args.jobs} at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda plus: run_one(bench, plus, setup["period_ns"], runs_dir), wanted))

    # Report every run, then hold failures to the open rows
    pending = read_pending()
    failed = []
    for outcome in outcomes:
        verdict = "pass" if outcome["passed"] else ("OPEN" if outcome["name"] in pending else "FAIL")
        worst = worst_of(outcome["lanes"])
        timing = f"worst {worst} cycles" if worst is not None else "no beat timed"
        say(f"{verdict} {outcome['name']}: {timing}, {outcome['seconds']:.1f} s")
        for line in outcome["lanes"] + outcome["failures"][:4]:
            print(f"  {line}")
        if not outcome["passed"] and outcome["name"] not in pending:
            failed.append(outcome["name"])
    stale = [name for name in pending if any(o["name"] == name and o["passed"] for o in outcomes)]
    for name in stale:
        say(f"FAIL {PENDING_NAME}:bench:{name} is listed in {PENDING} but passes; remove the row")
    seconds = sum(outcome["seconds"] for outcome in outcomes)
    worst = max((w for o in outcomes if (w := worst_of(o["lanes"])) is not None), default=None)
    say(f"worst unpack latency {worst} cycles over all runs; runs took {seconds:.1f} s in all")
    opened = [o["name"] for o in outcomes if not o["passed"] and o["name"] in pending]
    passed = sum(o["passed"] for o in outcomes)
    print(f"{passed} passed, {len(outcomes) - passed} failed" + (f" ({len(opened)} open in {PENDING})" if opened else ""))
    return 1 if failed or stale else 0


if __name__ == "__main__":
    sys.exit(main())
