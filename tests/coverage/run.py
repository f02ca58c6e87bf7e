#!/usr/bin/env python3
# Line and branch coverage of the benches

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
HERE = os.path.join(REPO, "tests", "coverage")
LEVELS = [("ppk_lane", "designs/ppk_lane.json"), ("serin_ppk", "designs/serin_ppk.json")]
CELL_MODELS = ["tests/xcheck/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram_256x128.sv"]
RUN_SECONDS = 600
BUILD_SECONDS = 1800
ARM_NAMES = {
    "if": "if",
    "elsif": "if",
    "else": "else",
    "case": "item",
    "cond_then": "true",
    "cond_else": "false",
    "block": "block",
}


class CheckError(Exception):
    pass


def say(text):
    print(f"coverage: {text}", flush=True)


def read_design(path):
    try:
        with open(os.path.join(REPO, path)) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")


def expand(patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(REPO, pattern)))
        if not found:
            raise CheckError(f"no file matches {pattern}")
        files += [os.path.relpath(name, REPO) for name in found]
    return files


def bench_setup(design):
    bench = design.get("bench") or {}
    for key in ("top", "files", "plusargs"):
        if not bench.get(key):
            raise CheckError(f"design {design.get('top')} has no bench {key}")
    design_files = expand(design["files"])
    return {
        "top": bench["top"],
        "files": sorted(set(design_files + expand(bench["files"]))),
        "design_files": design_files,
        "plusargs": list(bench["plusargs"]),
        "timescale": bench.get("timescale", "1ns/1ps"),
        "period_ns": design["clocks"][0]["period_ns"],
    }


# Build

def build_command(setup, obj_dir, jobs):
    command = [
        "verilator", "--cc", "--exe", "--build", "--timing", "-j", str(jobs),
        "--timescale", setup["timescale"],
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
        "--coverage-line", "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", setup["top"], "--prefix", "Vbench", "-o", "bench", "--Mdir", obj_dir,
    ]
    # The bench's initial process is one long function, which takes gcc
    # minutes at -O1 and seconds at -O0. The runs are short either way.
    command += ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1"]
    return command + bench_sources(setup)


def bench_sources(setup):
    return ["tests/coverage/bench.vlt", "tests/coverage/bench_main.cpp"] + CELL_MODELS + setup["files"]


def build(setup, out_dir, jobs):
    obj_dir = os.path.join(out_dir, "obj")
    command = build_command(setup, obj_dir, jobs)
    digest = hashlib.sha256(" ".join(command).encode())
    for name in bench_sources(setup):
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
    say(f"building {setup['top']} with line coverage, log in {os.path.relpath(log, REPO)}")
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=REPO, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            raise CheckError(f"build timed out after {BUILD_SECONDS} s")
    if result.returncode != 0 or not os.path.exists(bench):
        raise CheckError(f"build failed with code {result.returncode}, see {log}")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    say(f"built in {time.time() - start:.0f} s")
    return bench


# Runs

def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def run_one(bench, plusargs, period_ns, runs_dir):
    name = run_name(plusargs)
    data = os.path.join(runs_dir, f"{name}.dat")
    log = os.path.join(runs_dir, f"{name}.log")
    if os.path.exists(data):
        os.remove(data)
    command = [bench] + plusargs.split() + [f"+period_ns={period_ns}", f"+verilator+coverage+file+{data}"]
    start = time.time()
    try:
        result = subprocess.run(command, cwd=REPO, capture_output=True, text=True, timeout=RUN_SECONDS)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        output, code = f"timed out after {RUN_SECONDS} s\n", -1
    seconds = time.time() - start
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    # Skip Verilator's own closing lines, such as "- file:line: Verilog $finish"
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    passed = (code == 0 and lines and lines[-1].strip() == "BENCH PASS"
              and not any("BENCH FAIL" in line for line in lines) and os.path.exists(data))
    return name, passed, seconds, data, log


def run_all(bench, setup, runs_dir, only, jobs):
    os.makedirs(runs_dir, exist_ok=True)
    wanted = [args for args in setup["plusargs"] if not only or run_name(args) in only]
    unknown = set(only or []) - {run_name(args) for args in setup["plusargs"]}
    if unknown:
        raise CheckError(f"no bench run named {', '.join(sorted(unknown))}")
    say(f"running {len(wanted)} of {len(setup['plusargs'])} bench runs, {jobs} at a time")
    start = time.time()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_one, bench, args, setup["period_ns"], runs_dir) for args in wanted]
        for future in concurrent.futures.as_completed(futures):
            name, passed, seconds, data, log = future.result()
            say(f"run {name} {'passed' if passed else 'FAILED'} in {seconds:.1f} s")
            results.append((name, passed, data, log))
    failed = [f"{name} (log: {os.path.relpath(log, REPO)})" for name, passed, _, log in results if not passed]
    if failed:
        raise CheckError(f"bench runs failed: {'; '.join(failed)}")
    say(f"runs took {time.time() - start:.0f} s")
    return sorted(data for _, _, data, _ in results)


def merge(data_files, merged):
    if shutil.which("verilator_coverage") is None:
        raise CheckError("missing tool: verilator_coverage")
    if os.path.exists(merged):
        os.remove(merged)
    try:
        result = subprocess.run(["verilator_coverage", "--write", merged] + data_files,
                                capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"verilator_coverage timed out after {RUN_SECONDS} s")
    if result.returncode != 0 or not os.path.exists(merged):
        raise CheckError(f"verilator_coverage could not merge: {result.stdout}{result.stderr}")


# Coverage points

def read_points(path):
    points = []
    with open(path) as handle:
        header = handle.readline()
        if not header.startswith("# SystemC::Coverage"):
            raise CheckError(f"{path} is not a coverage file")
        for number, line in enumerate(handle, 2):
            match = re.match(r"C '(.*)' (\d+)$", line.rstrip("\n"))
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line")
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01")[1:])
            if not {"f", "l", "n", "t", "o", "page", "h"} <= fields.keys():
                raise CheckError(f"{path}:{number}: point without file, line, type or hierarchy")
            fields["count"] = int(match.group(2))
            points.append(fields)
    if not points:
        raise CheckError(f"{path} holds no coverage points")
    return points


def point_lines(point):
    lines = set()
    for part in filter(None, point.get("S", "").split(",")):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def module_of(point):
    return re.sub(r"__[A-Za-z0-9]+$", "", point["page"].split("/", 1)[1])


def lane_instances(top_design, lane_top):
    # Find the lane's instances in the top's own file
    pattern = re.compile(rf"^\s*{lane_top}\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(", re.M | re.S)
    names = []
    for name in expand(top_design["files"]):
        with open(os.path.join(REPO, name)) as handle:
            text = handle.read()
        if re.search(rf"^\s*module\s+{top_design['top']}\b", text, re.M):
            names += pattern.findall(text)
    if not names:
        raise CheckError(f"no {lane_top} instance found in {top_design['top']}")
    return names


def level_points(points, bench_top, files, inside, outside):
    # Sum each point over the level's instances and parameter variants
    merged = {}
    for point in points:
        if point["t"] not in ("line", "branch") or point["f"] not in files:
            continue
        path = point["h"].split(".")
        if path[0] != bench_top or len(path) < 2 or path[1] != "dut":
            continue
        scope = ".".join(path[1:])
        if inside and not any(scope == name or scope.startswith(name + ".") for name in inside):
            continue
        if any(scope == name or scope.startswith(name + ".") for name in outside):
            continue
        key = (point["f"], int(point["l"]), int(point["n"]), point["t"], point["o"])
        entry = merged.setdefault(key, {"file": point["f"], "line": int(point["l"]), "kind": point["o"],
                                        "type": point["t"], "module": module_of(point), "lines": set(),
                                        "count": 0})
        entry["lines"] |= point_lines(point)
        entry["count"] += point["count"]
    return list(merged.values())


def is_branch(point):
    return point["type"] == "branch" or point["kind"] != "block"


# Exclusions and notes

def read_rules(path):
    rules = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = [field.strip() for field in line.rstrip("\n").split("|")]
            if len(fields) != 3 or not all(fields):
                raise CheckError(f"{path}:{number}: expected 'module | construct | reason'")
            module, construct, reason = fields
            match = (re.match(r"(function)\s+(\w+)$", construct)
                     or re.match(r"(if|else|item|default|true|false|block)\s+of\s+(.+)$", construct))
            if not match:
                raise CheckError(f"{path}:{number}: construct must be 'function NAME' or "
                                 "'if|else|item|default|true|false|block of TEXT'")
            rules.append({"module": module, "form": match.group(1), "value": match.group(2), "reason": reason,
                          "where": f"{os.path.relpath(path, REPO)}:{number}", "matched": 0})
    return rules


class Sources:
    def __init__(self):
        self.cache = {}

    def lines(self, name):
        if name not in self.cache:
            with open(os.path.join(REPO, name)) as handle:
                self.cache[name] = handle.read().splitlines()
        return self.cache[name]

    def text(self, name, line):
        lines = self.lines(name)
        return lines[line - 1].strip() if 0 < line <= len(lines) else ""

    def case_header(self, name, line):
        lines = self.lines(name)
        indent = len(lines[line - 1]) - len(lines[line - 1].lstrip())
        for index in range(line - 2, -1, -1):
            text = lines[index]
            if re.match(r"\s*(unique\s+|priority\s+)?case[zx]?\s*\(", text) and len(text) - len(text.lstrip()) < indent:
                return text.strip()
        return ""

    def function_span(self, name, function):
        lines = self.lines(name)
        for index, line in enumerate(lines):
            if re.search(rf"\bfunction\b.*\b{function}\s*\(", line):
                for end in range(index, len(lines)):
                    if re.match(r"\s*endfunction\b", lines[end]):
                        return index + 1, end + 1
        return None


def construct(rule):
    joiner = " " if rule["form"] == "function" else " of "
    return f"{rule['module']} | {rule['form']}{joiner}{rule['value']}"


def rule_matches(rule, point, sources):
    if not re.fullmatch(rule["module"].replace("*", ".*"), point["module"]):
        return False
    if rule["form"] == "function":
        span = sources.function_span(point["file"], rule["value"])
        return span is not None and span[0] <= point["line"] <= span[1]
    text = sources.text(point["file"], point["line"])

    # Name a default item by its case header
    if rule["form"] == "default":
        return (point["kind"] == "case" and text.startswith("default")
                and rule["value"] in sources.case_header(point["file"], point["line"]))
    return ARM_NAMES.get(point["kind"]) == rule["form"] and rule["value"] in text


def first_rule(rules, point, sources):
    for rule in rules:
        if rule_matches(rule, point, sources):
            rule["matched"] += 1
            return rule
    return None


# Figures and report

def percent(hit, total):
    return 100.0 * hit / total if total else 100.0


def figures(points):
    lines = {}
    for point in points:
        for line in point["lines"]:
            lines[(point["file"], line)] = lines.get((point["file"], line), False) or point["count"] > 0
    branches = [point for point in points if is_branch(point)]
    return {
        "lines": len(lines), "lines_hit": sum(lines.values()),
        "branches": len(branches), "branches_hit": sum(point["count"] > 0 for point in branches),
        "line_map": lines,
    }


def write_info(path, level, per_file):
    with open(path, "w") as handle:
        handle.write(f"TN:{level}\n")
        for name, (points, result) in sorted(per_file.items()):
            handle.write(f"SF:{os.path.join(REPO, name)}\n")
            for (_, line), hit in sorted(result["line_map"].items()):
                count = max([point["count"] for point in points if line in point["lines"]] or [0])
                handle.write(f"DA:{line},{count if hit else 0}\n")
            blocks = {}
            for point in sorted(points, key=lambda point: (point["line"], point["kind"])):
                if is_branch(point):
                    block = blocks.setdefault(point["line"], [])
                    block.append(point)
            for line, arms in sorted(blocks.items()):
                for index, point in enumerate(arms):
                    handle.write(f"BRDA:{line},0,{index},{point['count']}\n")
            handle.write(f"LF:{result['lines']}\nLH:{result['lines_hit']}\n")
            handle.write(f"BRF:{result['branches']}\nBRH:{result['branches_hit']}\n")
            handle.write("end_of_record\n")


def describe(point, sources):
    arm = {"if": "if arm", "else": "else arm", "item": "case item", "true": "?: true arm", "false": "?: false arm",
           "block": "block"}[ARM_NAMES.get(point["kind"], "block")]
    return f"{point['file']}:{point['line']}  {point['module']}  {arm}  `{sources.text(point['file'], point['line'])}`"


def analyse(points, bench_top, exclusions, notes, out_dir, bar, runs):
    lane_design = read_design(LEVELS[0][1])
    top_design = read_design(LEVELS[1][1])
    lane_files = set(expand(lane_design["files"]))
    top_files = set(expand(top_design["files"]))
    lanes = lane_instances(top_design, lane_design["top"])
    say(f"lane level counts the instances {', '.join('dut.' + name for name in lanes)}")
    scopes = {
        "ppk_lane": level_points(points, bench_top, lane_files, ["dut." + name for name in lanes], []),
        "serin_ppk": level_points(points, bench_top, top_files, [], ["dut." + name for name in lanes]),
    }
    sources = Sources()
    report = [f"Coverage of the benches, written by tests/coverage/run.py from {len(runs)} runs:",
              "  " + ", ".join(runs), ""]
    uncovered = []
    failures = []
    own_files = {"ppk_lane": lane_files, "serin_ppk": top_files - lane_files}
    for level in ("ppk_lane", "serin_ppk"):
        files = own_files[level] | {point["file"] for point in scopes[level]}
        kept = []
        excluded = []
        for point in scopes[level]:
            rule = first_rule(exclusions, point, sources)
            if rule:
                excluded.append((point, rule))
            else:
                kept.append(point)
        per_file = {}
        for name in sorted(files):
            file_points = [point for point in kept if point["file"] == name]
            per_file[name] = (file_points, figures(file_points))
        total = figures(kept)
        if not total["lines"] or not total["branches"]:
            raise CheckError(f"{level} has no line or branch points, so nothing was measured")
        line_pct = percent(total["lines_hit"], total["lines"])
        branch_pct = percent(total["branches_hit"], total["branches"])
        verdict = "PASS" if line_pct >= bar and branch_pct >= bar else "FAIL"
        if verdict == "FAIL":
            failures.append(f"{level} lines {line_pct:.1f}% branches {branch_pct:.1f}% (bar {bar:g}%)")

        report.append(f"Level {level}: {verdict}, lines {total['lines_hit']}/{total['lines']} {line_pct:.1f}%, "
                      f"branches {total['branches_hit']}/{total['branches']} {branch_pct:.1f}%, "
                      f"{len(excluded)} points excluded")
        report.append("")
        report.append(f"  {'file':34} {'lines':>14} {'branches':>14}")
        for name, (file_points, result) in per_file.items():
            if not file_points:
                report.append(f"  {name:34} {'no points':>14}")
                continue
            report.append(f"  {name:34} {result['lines_hit']:>5}/{result['lines']:<4} "
                          f"{percent(result['lines_hit'], result['lines']):5.1f}% "
                          f"{result['branches_hit']:>5}/{result['branches']:<4} "
                          f"{percent(result['branches_hit'], result['branches']):5.1f}%")
        report.append("")
        say(f"{level} {verdict}: lines {line_pct:.1f}% ({total['lines_hit']}/{total['lines']}), "
            f"branches {branch_pct:.1f}% ({total['branches_hit']}/{total['branches']})")

        report.append(f"  Excluded in {level}:")
        for point, rule in sorted(excluded, key=lambda item: (item[0]["file"], item[0]["line"])):
            reached = "  (reached)" if point["count"] else ""
            report.append(f"    {describe(point, sources)}{reached}")
            report.append(f"      {rule['reason']}")
        report.append("")

        report.append(f"  Not reached in {level}:")
        missed = [point for point in kept if point["count"] == 0]
        for point in sorted(missed, key=lambda point: (point["file"], point["line"], point["kind"])):
            note = first_rule(notes, point, sources)
            reason = note["reason"] if note else "no reason recorded in tests/coverage/unreached.txt"
            report.append(f"    {describe(point, sources)}")
            report.append(f"      {reason}")
            uncovered.append((level, point, note))
        if not missed:
            report.append("    nothing")
        report.append("")
        write_info(os.path.join(out_dir, f"{level}.info"), level, per_file)

    stale = [rule for rule in exclusions if rule["matched"] == 0]
    if stale:
        raise CheckError("exclusions that match no point: " + "; ".join(
            f"{rule['where']} {construct(rule)}" for rule in stale))
    unexplained = [item for item in uncovered if item[2] is None]
    if unexplained:
        say(f"{len(unexplained)} unreached points have no reason in tests/coverage/unreached.txt")
    for rule in notes:
        if rule["matched"] == 0:
            say(f"{rule['where']} names no unreached point, remove it")
            report.append(f"Note {rule['where']} names no unreached point: {construct(rule)}")
    with open(os.path.join(out_dir, "report.txt"), "w") as handle:
        handle.write("\n".join(report).rstrip() + "\n")
    say(f"report in {os.path.relpath(os.path.join(out_dir, 'report.txt'), REPO)}, "
        f"{len(uncovered)} points not reached")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Line and branch coverage of the benches")
    parser.add_argument("--out", default=os.path.join(REPO, "build", "coverage"))
    parser.add_argument("--only", action="append", help="merge only this run, e.g. test=workload")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--bar", type=float, default=90.0)
    parser.add_argument("--exclusions", default=os.path.join(HERE, "exclusions.txt"))
    parser.add_argument("--notes", default=os.path.join(HERE, "unreached.txt"))
    args = parser.parse_args()
    out_dir = os.path.abspath(args.out)
    os.makedirs(out_dir, exist_ok=True)

    try:
        # Both levels run one bench; build it once when the setups agree
        setups = {name: bench_setup(read_design(path)) for name, path in LEVELS}
        lane, top = setups["ppk_lane"], setups["serin_ppk"]
        shared = {key: lane[key] for key in ("top", "files", "plusargs", "timescale", "period_ns")}
        if shared != {key: top[key] for key in shared}:
            raise CheckError("the lane and top benches differ in top, files, runs, timescale or clock")
        say(f"both levels use {lane['top']} with the same {len(lane['plusargs'])} runs")

        exclusions = read_rules(args.exclusions)
        notes = read_rules(args.notes)
        bench = build(lane, os.path.join(REPO, "build", "coverage"), args.jobs)
        data_files = run_all(bench, lane, os.path.join(out_dir, "runs"), args.only, args.jobs)
        merged = os.path.join(out_dir, "merged.dat")
        merge(data_files, merged)
        runs = [os.path.basename(name)[:-4] for name in data_files]
        failures = analyse(read_points(merged), lane["top"], exclusions, notes, out_dir, args.bar, runs)
    except CheckError as error:
        say(f"ERROR {error}")
        print("COVERAGE ERROR")
        return 2
    if failures:
        for failure in failures:
            say(f"under the bar: {failure}")
        print("COVERAGE FAIL")
        return 1
    print("COVERAGE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
