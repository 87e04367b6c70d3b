#!/usr/bin/env python3
# Four-state reset check

import argparse
import os
import re
import shutil

from icarus_sim import ROOT, CheckError, compile_bench, convert_rtl, copy_sources, design_sources, edit_file, \
    main_guard, require_file, run_bench, say

TAG = "fourstate"
BENCH = os.path.join(ROOT, "tb", "fourstate_tb.sv")

# Output register whose reset the fault option removes
# rd_img_sel holds its value until the first image completes, so without a reset it stays unknown in
# RTL and gates alike. A register that reloads from known inputs in every cycle, such as rd_req_ready,
# can lose its reset with no unknown at the port.
RTL_FAULT_FILE = "cir_control.sv"
RTL_FAULT_OLD = "      rd_img_done <= 1'b0;\n      rd_img_sel <= 1'b0;\n"
RTL_FAULT_NEW = "      rd_img_done <= 1'b0;\n"
FAULT_PORT = "rd_img_sel"


def rtl_design(out, fault):
    sources = design_sources()
    if fault:
        sources = copy_sources(sources, os.path.join(out, "fault_rtl"))
        edit_file(os.path.join(out, "fault_rtl", RTL_FAULT_FILE), RTL_FAULT_OLD, RTL_FAULT_NEW)
        say(TAG, f"fault: a copy of the RTL without the reset of {FAULT_PORT} in {RTL_FAULT_FILE}")
    converted = os.path.join(out, "cir_rtl.v")
    convert_rtl(sources, converted, os.path.join(out, "yosys.log"), TAG)
    return converted


def netlist_design(out, netlist, fault):
    require_file(netlist)
    if not fault:
        return netlist

    # Tie high the reset pin of the flop that drives the port
    with open(netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"(\n  sg13g2_\w+ [^\n]*\(\n(?:    \.\w+\([^\n]*\),?\n)*?    \.Q\(" + FAULT_PORT +
                         r"\),?\n(?:    \.\w+\([^\n]*\),?\n)*?)    \.RESET_B\([^\n]*?\)(,?)\n")
    matches = pattern.findall(text)
    if len(matches) != 1:
        raise CheckError(f"found {len(matches)} flops driving {FAULT_PORT} with a reset pin, expected 1")
    text = pattern.sub(lambda match: match.group(1) + "    .RESET_B(1'b1)" + match.group(2) + "\n", text)
    damaged = os.path.join(out, "fault_netlist.v")
    with open(damaged, "w") as handle:
        handle.write(text)
    say(TAG, f"fault: a copy of the netlist with the reset pin of the {FAULT_PORT} flop tied high")
    return damaged


def check(args):
    out = os.path.join(ROOT, args.out)
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    require_file(BENCH)
    if args.netlist:
        design = netlist_design(out, os.path.join(ROOT, args.netlist), args.fault)
        subject = f"netlist {args.netlist}"
    else:
        design = rtl_design(out, args.fault)
        subject = "RTL"
    if args.fault:
        subject += " with a reset removed"

    vvp = os.path.join(out, "fourstate.vvp")
    compile_bench("fourstate_tb", BENCH, [design], vvp, os.path.join(out, "compile.log"), TAG)
    code, lines = run_bench(vvp, os.path.join(out, "sim.log"), TAG, args.timeout)

    # Pass only on the bench's own verdict
    failures = [line for line in lines if "FOURSTATE FAIL" in line]
    if code != 0:
        raise CheckError(f"vvp exit {code} on the {subject}")
    if failures:
        raise CheckError(f"{len(failures)} failure lines on the {subject}, first: {failures[0].strip()}")
    if not any(line.strip() == "FOURSTATE PASS" for line in lines):
        raise CheckError(f"no FOURSTATE PASS at the end of the run on the {subject}")
    say(TAG, f"PASS: no unknown control output after reset release on the {subject}")


def main():
    parser = argparse.ArgumentParser(description="Four-state Icarus run of the RTL or a netlist")
    parser.add_argument("--netlist", help="gate netlist to simulate instead of the RTL, e.g. build/cir/1_synth.v")
    parser.add_argument("--fault", action="store_true", help="simulate a copy with one output register's reset removed")
    parser.add_argument("--out", default="build/verify/fourstate")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    args = parser.parse_args()
    main_guard(TAG, lambda: check(args))


if __name__ == "__main__":
    main()
