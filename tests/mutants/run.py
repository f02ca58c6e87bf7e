#!/usr/bin/env python3
# Equivalence proofs of surviving mutants

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from proofs import PROOFS  # noqa: E402

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(REPO, "tests", "mutants")
CELL_MODELS = ["tests/xcheck/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram_256x128.sv"]
YOSYS_SECONDS = 600


class CheckError(Exception):
    pass


def say(text):
    print(f"mutants: {text}", flush=True)


def wire_name(port):
    return re.sub(r"[^A-Za-z0-9_]", "_", port)


def port_ref(port):
    return port if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", port) else f"\\{port} "


# Copy the RTL and apply one case's edits to the gate copy

def apply_edits(folder, edits):
    for edit in edits:
        path = os.path.join(folder, edit["file"])
        with open(path) as handle:
            lines = handle.read().split("\n")
        index = edit["line"] - 1

        # Stop where the line no longer reads as the edit expects
        if index >= len(lines) or lines[index].strip() != edit["old"]:
            found = lines[index].strip() if index < len(lines) else "(past the end)"
            raise CheckError(f"{edit['file']}:{edit['line']} reads '{found}', expected '{edit['old']}'")
        indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = "\n".join(indent + text for text in edit["new"].split("\n"))
        with open(path, "w") as handle:
            handle.write("\n".join(lines))


def connections(text):
    found = {}
    for match in re.finditer(r"\.(\w+)\s*\(", text):
        depth, end = 1, match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        found[match.group(1)] = text[match.end():end - 1].strip()
    return found


# Clock each gated register on the gate's clock, loading with the gate's enable
# A latch gate passes the edge when its enable or test enable was high before it, which is a
# load enable on the register. Without gated clocks a proof with one clock needs no clock edges.

def ungate(folder):
    for name in sorted(os.listdir(folder)):
        path = os.path.join(folder, name)
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bppk_clock_gate\s+\w+\s*\((.*?)\);", text, re.S):
            ports = connections(match.group(1))
            pattern = r"always_ff\s*@\(posedge\s+" + re.escape(ports["gated_clk"]) + r"\)"
            replacement = f"always_ff @(posedge {ports['clk']}) if (({ports['enable']}) || ({ports['test_enable']}))"
            text, count = re.subn(pattern, lambda _: replacement, text)
            if count == 0:
                raise CheckError(f"{name}: nothing is clocked by {ports['gated_clk']}")
        with open(path, "w") as handle:
            handle.write(text)


def copy_rtl(work, edits, gated):
    for side in ("gold", "gate"):
        folder = os.path.join(work, side)
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(os.path.join(REPO, "rtl"), folder)
    apply_edits(os.path.join(work, "gate"), edits)
    if not gated:
        for side in ("gold", "gate"):
            ungate(os.path.join(work, side))


# Flatten one side, cut the modules outside the proof and expose the registers

def prepare_script(proof, side, sources):
    cut_options = " ".join(f"--blackboxed-module {module}" for module in proof["cut"])
    cut_cells = " ".join(f"{proof['top']}/t:{module}" for module in proof["cut"])
    free_wires = " ".join(f"{proof['top']}/w:{name}" for name in proof.get("free", []))
    lines = [
        f"read_slang {' '.join(sources)} --top {proof['top']} {cut_options}",
        f"hierarchy -top {proof['top']}",
        "proc",
        "flatten",
        f"expose -evert {cut_cells}" if proof["cut"] else "",
        f"expose -input {free_wires}" if proof.get("free") else "",
        "opt_clean",
    ]

    # Map small memories to registers, one for each word, so that rules can name them
    if proof.get("memories"):
        lines += ["memory -nomap -nordff", "memory_map", "opt_clean"]
    if proof.get("registers"):
        private = "".join(f" {proof['top']}/w:{pattern} %d" for pattern in proof.get("private", []))
        lines.append(f"expose -dff {proof['top']}/w:*{private}")
    lines += [
        "setundef -undriven -zero",
        "zinit -all",
        f"rename {proof['top']} {side}",
        f"hierarchy -top {side}",
        f"write_rtlil {side}.il",
        f"write_json {side}.json",
    ]
    return "\n".join(line for line in lines if line) + "\n"


# Check that every register steps on a clock pin, none on a gated clock

def check_clocks(module, side):
    pins = {bit for name, port in module["ports"].items() if re.fullmatch(r"clk(_\w+)?", name) for bit in port["bits"]}
    for name, cell in module["cells"].items():
        clock = cell["connections"].get("CLK")
        if "latch" in cell["type"] or (clock and not set(clock) <= pins):
            raise CheckError(f"{side}: {name} ({cell['type']}) is not clocked by a clock pin")


def prepare(proof, work):
    ports = {}
    for side in ("gold", "gate"):
        folder = os.path.join(work, side)
        sources = [os.path.join(folder, name) for name in sorted(os.listdir(folder)) if name.endswith(".sv")]
        sources += [os.path.join(REPO, name) for name in CELL_MODELS]
        script = os.path.join(work, f"{side}.ys")
        with open(script, "w") as handle:
            handle.write(prepare_script(proof, side, sources))
        log = os.path.join(work, f"{side}.log")
        try:
            with open(log, "w") as handle:
                result = subprocess.run(["yosys", "-q", "-l", log, script], cwd=work, stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=YOSYS_SECONDS)
        except subprocess.TimeoutExpired:
            raise CheckError(f"yosys timed out on the {side} side, see {log}")
        if result.returncode != 0:
            raise CheckError(f"yosys failed on the {side} side, see {log}")
        with open(os.path.join(work, f"{side}.json")) as handle:
            module = json.load(handle)["modules"][side]
        ports[side] = {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}
        if proof.get("ungate"):
            check_clocks(module, side)
    if ports["gold"] != ports["gate"]:
        differ = sorted(set(ports["gold"].items()) ^ set(ports["gate"].items()))
        raise CheckError(f"gold and gate ports differ: {differ[:4]}")
    return ports["gold"]


# Write both sides into the harness with one comparison per output

def expand_rule(text, names):
    def side_wire(match):
        side, port = match.group(1), match.group(2)
        if port not in names:
            raise CheckError(f"a rule names the unknown port {port}")
        return f"{side}_{wire_name(port)}"
    return re.sub(r"\b(gold|gate)\(([^)]+)\)", side_wire, text)


def write_pair(proof, ports, work):
    names = set(ports)
    rules = proof.get("rules", {})
    for port in rules:
        if port not in names:
            raise CheckError(f"a rule names the unknown port {port}")
    wires = [wire_name(port) for port in ports]
    if len(set(wires)) != len(wires):
        raise CheckError("two ports share a wire name")

    lines = []
    checks = {}
    for port, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"wire {vector}{wire_name(port)};")
        else:
            lines.append(f"wire {vector}gold_{wire_name(port)};")
            lines.append(f"wire {vector}gate_{wire_name(port)};")
    for side in ("gold", "gate"):
        connections = []
        for port, (direction, _) in sorted(ports.items()):
            wire = wire_name(port) if direction == "input" else f"{side}_{wire_name(port)}"
            connections.append(f"  .{port_ref(port)}({wire})")
        lines.append(f"{side} u_{side} (")
        lines.append(",\n".join(connections))
        lines.append(");")
    for port, (direction, _) in sorted(ports.items()):
        if direction != "output":
            continue
        rule = rules.get(port, f"gold({port}) == gate({port})")
        if rule is None:
            continue
        lines.append(f"always @* assert ({expand_rule(rule, names)});")
        checks["\n".join(lines).count("\n") + 1] = port
    with open(os.path.join(work, "pair.vh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return checks


# Build the formal model as sby would, ending in an AIGER file

def write_model(proof, work, defines):
    harness = os.path.join(HERE, proof["harness"])
    for name in proof.get("formal", []) + [proof["harness"]]:
        shutil.copy(os.path.join(HERE, name), work)
    top = proof["harness_top"]
    if proof.get("ungate", False):
        clocks = ["async2sync", "chformal -assume -early"]
    else:
        clocks = ["clk2fflogic", "zinit -all gold gate"]
    lines = [
        "read_rtlil gold.il",
        "read_rtlil gate.il",
        *(f"read -formal {name}" for name in proof.get("formal", [])),
        f"read -formal {''.join(f'-D{name} ' for name in defines)}{os.path.basename(harness)}",
        f"prep -top {top}",
        f"setundef -undriven -anyseq {top}",
        "hierarchy -smtcheck",
        "scc -select; simplemap; select -clear",
        "memory_nordff",
        *clocks,
        "opt_clean",
        "formalff -setundef -clk2ff -ff2anyinit -hierarchy",
        "chformal -live -fair -cover -remove",
        "opt_clean",
        "check",
        "setundef -undriven -anyseq",
        "opt -fast",
        "delete */t:$print",
        "hierarchy -simcheck",
        "formalff -assume",
        "flatten",
        "setundef -undriven -anyseq",
        "setattr -unset keep",
        "delete -output",
        "opt -full",
        "techmap",
        "opt -fast",
        "memory_map -formal",
        "formalff -clk2ff -ff2anyinit",
        "simplemap",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "stat",
        "write_aiger -I -B -zinit -no-startoffset -map model.aim -ywmap model.ywa model.aig",
    ]
    script = os.path.join(work, "model.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log = os.path.join(work, "model.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["yosys", "-q", "-l", log, script], cwd=work, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=YOSYS_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys timed out on the model, see {log}")
    if result.returncode != 0:
        raise CheckError(f"yosys failed on the model, see {log}")


def property_lines(work):
    with open(os.path.join(work, "model.ywa")) as handle:
        asserts = json.load(handle)["asserts"]
    lines = {}
    for index, names in enumerate(asserts):
        match = re.search(r"pair\.vh:(\d+)", " ".join(names))
        if match:
            lines[index] = int(match.group(1))
    return lines


# Prove every comparison with ABC's dprove: latch correspondence, induction, then PDR
# A proof with "induction" set takes k-induction on all comparisons at once instead, for
# invariants that its rules state in full. ABC's ind checks the step alone and marks the miter
# solved, which skips every later command, so BMC over the induction's depth runs first as the
# base case. A deeper BMC runs after a step that fails, to find the failure from the reset
# state. A proof can take fewer BMC steps than 20 where each one is slow.

def prove_model(case, work, seconds, frames=None, depth=20):
    if frames:
        script = (f"read_aiger model.aig; fold; strash; orpos; print_stats; bmc3 -v -F {frames + 1}; "
                  f"ind -v -F {frames}; bmc3 -v -F {depth} -T {seconds}")
    else:
        script = f"read_aiger model.aig; fold; strash; print_stats; dprove -v -T {seconds}"
    command = ["stdbuf", "-oL", "yosys-abc", "-c", script]
    log = os.path.join(work, "abc.log")
    verdict, failed = "UNDECIDED", None
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        watchdog = threading.Timer(seconds, process.kill)
        watchdog.start()
        for line in process.stdout:
            handle.write(line)
            step = re.match(r"(Sequential cleanup|Forward retiming|Latch-corr|Fraiging|Min-reg retiming|K-step|Frame +\d+ :)", line)
            if step:
                say(f"{case}: {step.group(1)}, {line.split('Time =')[-1].strip()}")
            if "Networks are equivalent" in line:
                verdict = "PASS"
            elif "Networks are NOT EQUIVALENT" in line or "Networks are not equivalent" in line:
                verdict = "FAIL"
            match = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", line)
            if match:
                verdict, failed = "FAIL", (int(match.group(1)), int(match.group(2)))
        process.wait()
        if not watchdog.is_alive():
            verdict = "TIMEOUT"
        watchdog.cancel()
    return verdict, failed


def prove(proof, case, edits, defines, seconds):
    work = os.path.join(REPO, "build", "mutants", case)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    start = time.time()
    copy_rtl(work, edits, not proof.get("ungate", False))
    ports = prepare(proof, work)
    checks = write_pair(proof, ports, work)
    write_model(proof, work, defines)
    say(f"{case}: {len(checks)} compared outputs, model built in {time.time() - start:.0f} s")
    verdict, failed = prove_model(case, work, seconds, proof.get("induction"), proof.get("bmc_steps", 20))
    differs = []
    if failed and proof.get("induction"):
        differs = [f"a comparison at step {failed[1]}"]
    elif failed:
        line = property_lines(work).get(failed[0])
        differs = [f"{checks.get(line, f'pair.vh:{line}')} at step {failed[1]}"]
    return verdict, time.time() - start, differs


# Run one task of an sby file as it stands

def run_job(proof, task, case, seconds):
    work = os.path.join(REPO, "build", "mutants", case)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.dirname(work), exist_ok=True)
    start = time.time()
    command = ["sby", "-f", "-d", work, os.path.join(HERE, proof["job"]), task]
    log = work + ".log"
    try:
        with open(log, "w") as handle:
            subprocess.run(command, cwd=HERE, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", time.time() - start, []
    status = "UNDECIDED"
    status_file = os.path.join(work, "status")
    if os.path.exists(status_file):
        with open(status_file) as handle:
            words = handle.read().split()
        status = {"PASS": "PASS", "FAIL": "FAIL"}.get(words[0] if words else "", "UNDECIDED")
    return status, time.time() - start, []


def run_case(proof, case, wanted, seconds, edits=None, defines=(), task=None):
    say(f"{case}: start, expecting {wanted}")
    try:
        if task is None:
            status, spent, failed = prove(proof, case, edits, list(defines), seconds)
        else:
            status, spent, failed = run_job(proof, task, case, seconds)
    except CheckError as error:
        say(f"{case}: error: {error}")
        return case, False, f"error: {error}"
    detail = f"{status} in {spent:.0f} s"
    if failed:
        detail += f", differs at {', '.join(failed[:4])}"
    good = status == wanted
    say(f"{case}: {detail}, {'as expected' if good else 'expected ' + wanted}")
    return case, good, detail


def list_cases(proof, negatives):
    say(f"{proof['name']}: mutant {proof['mutant']}")
    if "job" in proof:
        return [dict(case=f"{proof['name']}.{task}", wanted=wanted, task=task)
                for task, wanted in proof["tasks"].items() if negatives or wanted == "PASS"]
    cases = [dict(case=proof["name"], wanted="PASS", edits=proof["edits"])]
    for negative in proof.get("negatives", []) if negatives else []:
        say(f"{proof['name']}.{negative['name']} must fail: {negative['why']}")
        cases.append(dict(case=f"{proof['name']}.{negative['name']}", wanted="FAIL",
                          edits=negative.get("edits", proof["edits"]), defines=negative.get("defines", [])))
    return cases


def main():
    parser = argparse.ArgumentParser(description="Prove surviving mutants unobservable at the lane's outputs")
    parser.add_argument("--only", action="append", help="run only this proof (repeatable)")
    parser.add_argument("--jobs", type=int, default=2, help="cases run at once, one thread each")
    parser.add_argument("--seconds", type=int, default=1800, help="time limit of each case")
    parser.add_argument("--no-negatives", action="store_true", help="skip the cases that must fail")
    arguments = parser.parse_args()

    proofs = [proof for proof in PROOFS if not arguments.only or proof["name"] in arguments.only]
    if not proofs:
        say("no proof selected")
        print("MUTANTS FAIL")
        return 1
    for tool in ("yosys", "yosys-abc", "sby"):
        if shutil.which(tool) is None:
            say(f"missing tool: {tool}")
            print("MUTANTS FAIL")
            return 1

    # Run every proof and every case that must fail
    cases = [(proof, case) for proof in proofs for case in list_cases(proof, not arguments.no_negatives)]
    say(f"{len(cases)} cases, {arguments.jobs} at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(lambda item: run_case(item[0], seconds=arguments.seconds, **item[1]), cases))

    # Report every case, then the verdict
    for case, good, detail in results:
        say(f"{'ok' if good else 'WRONG'} {case}: {detail}")
    wrong = [case for case, good, _ in results if not good]
    if wrong:
        say(f"{len(wrong)} of {len(results)} cases went wrong: {', '.join(wrong)}")
        print("MUTANTS FAIL")
        return 1
    say(f"all {len(results)} cases as expected")
    print("MUTANTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
