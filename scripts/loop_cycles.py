#!/usr/bin/env python3
# Carrier loop latency check

import argparse
import os
import re
import shutil

from icarus_sim import ROOT, CheckError, compile_bench, convert_rtl, copy_sources, design_sources, edit_file, \
    main_guard, require_file, run_bench, say

TAG = "loop_cycles"
BENCH = os.path.join(ROOT, "tb", "loop_cycles_tb.sv")
REQUIRED_CYCLES = 6

# Register the phasor once more ahead of the distribution register
FAULT_FILE = "cir_rotator.sv"
FAULT_EDITS = [
    ("  // Load the phasor of the next word\n",
     "  logic signed [PHASOR_BITS-1:0] late_cos;\n"
     "  logic signed [PHASOR_BITS-1:0] late_sin;\n\n"
     "  always_ff @(posedge clk) begin\n"
     "    late_cos <= phasor_cos;\n"
     "    late_sin <= phasor_sin;\n"
     "  end\n\n"
     "  // Load the phasor of the next word\n"),
    ("        dist_cos <= phasor_cos;\n        dist_sin <= phasor_sin;\n",
     "        dist_cos <= late_cos;\n        dist_sin <= late_sin;\n"),
]


def check(args):
    out = os.path.join(ROOT, args.out)
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    require_file(BENCH)
    sources = design_sources()
    subject = "RTL"
    if args.fault:
        sources = copy_sources(sources, os.path.join(out, "fault_rtl"))
        for old, new in FAULT_EDITS:
            edit_file(os.path.join(out, "fault_rtl", FAULT_FILE), old, new)
        subject = "RTL with an extra phasor register"
        say(TAG, f"fault: a copy of the RTL with one more register ahead of the distribution register in {FAULT_FILE}")

    converted = os.path.join(out, "cir_rtl.v")
    convert_rtl(sources, converted, os.path.join(out, "yosys.log"), TAG)
    vvp = os.path.join(out, "loop_cycles.vvp")
    compile_bench("loop_cycles_tb", BENCH, [converted], vvp, os.path.join(out, "compile.log"), TAG)
    code, lines = run_bench(vvp, os.path.join(out, "sim.log"), TAG, args.timeout)

    # Read the measured count and hold it to the target here as well as in the bench
    counts = [int(match.group(1)) for match in (re.fullmatch(r"LOOP_CYCLES (\d+)", line.strip()) for line in lines)
              if match]
    failures = [line.strip() for line in lines if "LOOP FAIL" in line]
    if code != 0:
        raise CheckError(f"vvp exit {code} on the {subject}")
    if failures:
        raise CheckError(f"{failures[0]} on the {subject}")
    if len(counts) != 1:
        raise CheckError(f"expected one LOOP_CYCLES line on the {subject}, found {len(counts)}")
    if counts[0] != REQUIRED_CYCLES:
        raise CheckError(f"the loop takes {counts[0]} cycles on the {subject}, not {REQUIRED_CYCLES}")
    if not any(line.strip() == "LOOP PASS" for line in lines):
        raise CheckError(f"no LOOP PASS on the {subject}")
    say(TAG, f"PASS: {counts[0]} cycles from the tracked correlator output to every distribution register "
             f"on the {subject}")


def main():
    parser = argparse.ArgumentParser(description="Measure the carrier loop latency in an Icarus run of the RTL")
    parser.add_argument("--fault", action="store_true", help="measure a copy with an extra register stage")
    parser.add_argument("--out", default="build/verify/loop_cycles")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    args = parser.parse_args()
    main_guard(TAG, lambda: check(args))


if __name__ == "__main__":
    main()
