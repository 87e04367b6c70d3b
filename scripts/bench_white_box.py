#!/usr/bin/env python3
# White-box bench runs

import argparse
import json
import os
import shutil
import subprocess
import time
from concurrent.futures import ThreadPoolExecutor, as_completed

from icarus_sim import KIT, ROOT, SRAM_MASTER, CheckError, edit_file, main_guard, require_file, require_tools, say

TAG = "bench_white_box"
DEFINE = "CIR_TB_WHITE_BOX"
MAX_JOBS = 4
FAULT_FILE = "rtl/cir_control.sv"
SRAM_MODELS = [SRAM_MASTER + ".v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# The repair also added the rd_head_gap input, which cir.sv connects, so the old control gets
# it as an unused input to elaborate (Verilator stops on the missing pin, and crashes if told
# to ignore it)
FAULT_PORT_EDIT = ("  input  logic        rd_gap,\n",
                   "  input  logic        rd_gap,\n  input  logic        rd_head_gap,\n")

# The kit's clock gate model takes its inputs through the delayed nets of a specify block,
# which Verilator leaves undriven, so a functional model of the latch gate stands in for it
CLOCK_GATE_MODEL = """\
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def load_design(tree):
    with open(require_file(os.path.join(tree, "design.json"))) as handle:
        return json.load(handle)


def copy_project(design, tree, revision):
    """Copy the design, the bench and its data into tree, with FAULT_FILE as it was at revision."""
    bench = design["bench"]
    names = ["design.json"] + design["files"] + (design.get("inc") or []) + bench["files"] + \
        (bench.get("inc") or []) + (bench.get("data") or [])
    for name in names:
        source = os.path.join(ROOT, name)
        target = os.path.join(tree, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.isdir(source):
            shutil.copytree(source, target, dirs_exist_ok=True)
        else:
            shutil.copyfile(require_file(source), target)

    # Take the old file from git, never from the working tree
    require_tools("git")
    result = subprocess.run(["git", "show", f"{revision}:{FAULT_FILE}"], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout:
        raise CheckError(f"git show {revision}:{FAULT_FILE} failed: {result.stderr.strip()}")
    fault_path = os.path.join(tree, FAULT_FILE)
    with open(fault_path, "w") as handle:
        handle.write(result.stdout)
    say(TAG, f"copied {len(names)} project files and folders into {tree}, {FAULT_FILE} from {revision}")

    # Declare the port that the old control lacks
    if "rd_head_gap" not in result.stdout:
        edit_file(fault_path, *FAULT_PORT_EDIT)
        say(TAG, f"declared the unused input rd_head_gap in the old {os.path.basename(FAULT_FILE)}")


def build(tree, design, out, jobs):
    require_tools("verilator")
    bench = design["bench"]
    gate_model = os.path.join(out, "clock_gate.sv")
    with open(gate_model, "w") as handle:
        handle.write(CLOCK_GATE_MODEL)
    sram_models = [require_file(os.path.join(KIT, "sg13g2_sram", "verilog", name)) for name in SRAM_MODELS]
    sources = [require_file(os.path.join(tree, name)) for name in design["files"] + bench["files"]]
    includes = [f"-I{os.path.join(tree, name)}" for name in (design.get("inc") or []) + (bench.get("inc") or [])]
    defines = [f"-D{name}" for name in (design.get("defines") or [])] + \
        [f"-D{name}" for name in (bench.get("defines") or [])]
    binary = os.path.join(out, "obj", "bench")
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale") or "1ns/1ps",
               "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique",
               "-DFUNCTIONAL", f"-D{DEFINE}"] + defines + includes + \
              ["--top-module", bench["top"], "--Mdir", os.path.join(out, "obj"), "-o", "bench",
               gate_model] + sram_models + sources

    # Build the bench with the white-box assertion
    say(TAG, f"building {bench['top']} with -D{DEFINE} from {len(sources)} files and the kit's SRAM model")
    start = time.time()
    log_path = os.path.join(out, "build.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, cwd=tree, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.access(binary, os.X_OK):
        with open(log_path) as handle:
            for line in handle.read().splitlines()[-20:]:
                say(TAG, "  " + line)
        raise CheckError(f"verilator failed (exit {result.returncode}), see {log_path}")
    say(TAG, f"built in {time.time() - start:.0f} s")
    return binary


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(lines, code):
    """Return the reason a run fails, or None, and the white-box summary."""
    summary = next((line.split("] ", 1)[-1] for line in lines if "white box: " in line and "BENCH FAIL" not in line),
                   "")
    failures = [line.strip() for line in lines if "BENCH FAIL" in line]
    if failures:
        return failures[0].split("] ", 1)[-1], summary
    errors = [line.strip() for line in lines if "%Error" in line or "%Fatal" in line or "Assertion failed" in line]
    if errors:
        return errors[0], summary
    if code != 0:
        return f"exit {code}", summary

    # Verilator's own report follows the bench's last line
    printed = [line.strip() for line in lines if line.strip() and not line.startswith("- ")]
    if not printed or printed[-1] != "BENCH PASS":
        return "the last line is not BENCH PASS", summary
    if not summary:
        return f"no white-box summary, so {DEFINE} did not take effect", summary
    return None, summary


def run_one(tree, binary, plusargs, period_ns, out, timeout):
    name = run_name(plusargs)
    log_path = os.path.join(out, f"run.{name}.log")
    command = [binary, "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period_ns}"]
    start = time.time()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        process = subprocess.Popen(command, cwd=tree, stdout=log, stderr=subprocess.STDOUT)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            return name, f"timed out after {timeout} s", "", time.time() - start
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()[1:]
    reason, summary = judge(lines, code)
    return name, reason, summary, time.time() - start


def check(args):
    out = os.path.abspath(os.path.join(ROOT, args.out))
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    if not os.path.isdir(KIT):
        raise CheckError(f"missing kit folder: {KIT} (is PDK_ROOT set?)")
    if not 1 <= args.jobs <= MAX_JOBS:
        raise CheckError(f"-j must be between 1 and {MAX_JOBS}")

    # Make the copy with the old file, or use the checkout
    design = load_design(ROOT)
    tree = ROOT
    if args.fault:
        tree = os.path.join(out, "tree")
        copy_project(design, tree, args.fault)
        design = load_design(tree)

    bench = design["bench"]
    entries = bench["plusargs"]
    if not entries:
        raise CheckError("design.json gives no bench runs")
    period_ns = design["clocks"][0]["period_ns"]
    timeout = args.timeout or bench.get("seconds") or 60
    binary = build(tree, design, out, args.jobs)

    # Run every entry, a few at a time
    say(TAG, f"running {len(entries)} runs, {args.jobs} at a time, {design['clocks'][0]['port']} at {period_ns} ns, "
             f"time-out {timeout} s each")
    failed = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, tree, binary, plusargs, period_ns, out, timeout) for plusargs in entries]
        for future in as_completed(futures):
            name, reason, summary, seconds = future.result()
            if reason:
                failed.append(name)
                say(TAG, f"FAIL {name} ({seconds:.1f} s): {reason}")
            else:
                say(TAG, f"PASS {name} ({seconds:.1f} s): {summary}")

    if failed:
        raise CheckError(f"{len(failed)} of {len(entries)} runs failed: {', '.join(sorted(failed))}; logs in {out}")
    say(TAG, f"PASS: all {len(entries)} runs passed with the white-box assertion")


def main():
    parser = argparse.ArgumentParser(description="Build the bench with its white-box assertion and run every bench run")
    parser.add_argument("--out", default="build/verify/bench_white_box")
    parser.add_argument("--fault", metavar="REVISION",
                        help=f"run on a copy of the project with {FAULT_FILE} as it was at REVISION")
    parser.add_argument("-j", "--jobs", type=int, default=MAX_JOBS, help="parallel runs and build jobs")
    parser.add_argument("--timeout", type=int, default=0,
                        help="seconds for each run (default: the bench's seconds in design.json)")
    args = parser.parse_args()
    main_guard(TAG, lambda: check(args))


if __name__ == "__main__":
    main()
