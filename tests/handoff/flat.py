"""Flat sessions over the top and lane netlists"""

import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))


def add_design_arguments(parser):
    base = ROOT / "build" / "flow"
    lane = base / "ppk_lane" / "results" / "asap7" / "ppk_lane" / "base"
    top = base / "serin_ppk" / "results" / "asap7" / "serin_ppk" / "base"
    parser.add_argument("--top-netlist", type=Path, default=top / "6_final.v")
    parser.add_argument("--top-spef", type=Path, default=top / "6_final.spef")
    parser.add_argument("--lane-netlist", type=Path, default=lane / "6_final.v")
    parser.add_argument("--lane-spef", type=Path, default=lane / "6_final.spef")
    parser.add_argument("--top-design", default="serin_ppk")
    parser.add_argument("--lane-design", default="ppk_lane")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints" / "serin_ppk.sdc")
    parser.add_argument("--config", type=Path, default=ROOT / "flow" / "ppk_lane" / "config.mk",
                        help="ORFS configuration that gives SLOW_LIB_FILES and FAST_LIB_FILES")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")


def check_inputs(args):
    missing = [path for path in (args.top_netlist, args.top_spef, args.lane_netlist, args.lane_spef,
                                 args.sdc, args.config) if not path.is_file()]
    for path in missing:
        print(f"missing input {path}")
    return not missing


def library_lists(config, work):
    """Ask ORFS for each corner's Liberty list, as the flow would read it."""
    command = ["make", "--no-print-directory", "-s", "-f", str(FLOW_HOME / "Makefile"),
               f"DESIGN_CONFIG={config.resolve()}", f"WORK_HOME={work}",
               "print-SLOW_LIB_FILES", "print-FAST_LIB_FILES"]
    output = subprocess.run(command, capture_output=True, text=True, check=True, cwd=ROOT).stdout
    lists = {}
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        if name in ("SLOW_LIB_FILES", "FAST_LIB_FILES"):
            lists[name.split("_")[0].lower()] = value.split()
    for corner in ("slow", "fast"):
        files = lists.get(corner, [])
        if not files or not all(Path(file).is_file() for file in files):
            raise RuntimeError(f"no readable {corner} Liberty list from {config}")
    return lists


def run_sessions(args, script, sessions, out, extra_env=None):
    """Run one sta session for each (mode, corner), at most args.jobs at a time.

    Returns {(mode, corner): (exit code, log path)}.
    """
    libraries = library_lists(args.config, out / "orfs")
    out.mkdir(parents=True, exist_ok=True)

    def run(session):
        mode, corner = session
        stem = out / f"{mode}_{corner}"
        env = dict(os.environ)
        env.update({
            "PPK_CORNER": corner,
            "PPK_SIGNOFF_MODE": mode,
            "PPK_LIB_FILES": " ".join(libraries[corner]),
            "PPK_TOP_NETLIST": str(args.top_netlist.resolve()),
            "PPK_TOP_SPEF": str(args.top_spef.resolve()),
            "PPK_LANE_NETLIST": str(args.lane_netlist.resolve()),
            "PPK_LANE_SPEF": str(args.lane_spef.resolve()),
            "PPK_TOP_DESIGN": args.top_design,
            "PPK_LANE_DESIGN": args.lane_design,
            "PPK_SDC": str(args.sdc.resolve()),
            "PPK_STEM": str(stem),
        })
        env.update(extra_env or {})
        env.pop("SIGNOFF_MODE", None)
        env.pop("PPK_MODE", None)
        log = stem.with_suffix(".log")
        print(f"run: {mode} {corner} -> {log}", flush=True)
        with open(log, "w") as stream:
            try:
                code = subprocess.run(["sta", "-threads", "1", "-no_splash", "-exit", str(HERE / script)], cwd=ROOT, env=env,
                                      stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                code = "time-out"
        # Fail a session that left a cell unlinked
        if code == 0 and "Creating black box" in log.read_text():
            code = "black box"
        print(f"done: {mode} {corner} exit {code}", flush=True)
        return session, (code, log)

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        return dict(pool.map(run, sessions))


def tail(path, lines=8):
    """Print a log's errors and its last lines"""
    try:
        text = Path(path).read_text().splitlines()
    except OSError:
        return
    errors = [line for line in text if line.startswith("Error")]
    for line in errors + [line for line in text[-lines:] if line not in errors]:
        print(f"  | {line}")
    sys.stdout.flush()
