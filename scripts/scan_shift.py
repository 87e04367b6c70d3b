# Scan shift simulation

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="Verilog netlist of cir with stitched chains")
parser.add_argument("--chains", required=True, help="chain lengths from scripts/scan_report.py --json")
parser.add_argument("--out", required=True, help="work folder")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--offset", action="append", default=[], metavar="CHAIN:DELTA",
                    help="add DELTA to the expected length of CHAIN")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=900, help="seconds for the build and for the run")
arguments = parser.parse_args()

pdk = os.environ.get("PDK_ROOT", "")
cell_liberty = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
sram_master = os.environ.get("SRAM_MASTER", "RM_IHPSG13_2P_256x32_c2_bm_bist")
sram_models = [f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/{sram_master}.v",
               f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
bench = "tb/scan_shift_tb.sv"

# The Liberty reader writes no model for an integrated clock gate
clock_gate_model = """\
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"FAIL {message}", flush=True)
    print("SCAN SHIFT FAIL", flush=True)
    sys.exit(1)


def run(command, log, timeout):
    print(f"running {' '.join(command[:3])} ... (log {log})", flush=True)
    started = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s")
    print(f"{command[0]} finished in {time.time() - started:.0f} s with status {result.returncode}", flush=True)
    return result.returncode


# Check the tools and inputs
for tool in ("yosys", "verilator"):
    if shutil.which(tool) is None:
        fail(f"no {tool} on the path")
for path in [arguments.netlist, arguments.chains, bench, cell_liberty] + sram_models:
    if not os.path.isfile(path):
        fail(f"missing {path}")
os.makedirs(arguments.out, exist_ok=True)

# Read the chain lengths
chains = json.load(open(arguments.chains))["chains"]
if not chains or any(chain["length"] <= 0 or chain["inverted"] is None for chain in chains):
    fail(f"{arguments.chains} holds a broken or empty chain")
lengths = {chain["index"]: chain["length"] for chain in chains}
for offset in arguments.offset:
    chain, delta = (int(part) for part in offset.split(":"))
    if chain not in lengths:
        fail(f"offset for unknown chain {chain}")
    lengths[chain] += delta
    print(f"expecting chain {chain} to be {delta:+d} long: {lengths[chain]} flops", flush=True)

# Write the cell models from Liberty
cells = f"{arguments.out}/cells.v"
if run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {cell_liberty}; write_verilog -noattr {cells}"],
       f"{arguments.out}/cells.log", arguments.timeout) != 0 or not os.path.isfile(cells):
    fail("yosys could not write the cell models")
with open(cells, "a") as output:
    output.write(clock_gate_model)

# Build the bench, unless its inputs are unchanged
sources = [bench, arguments.netlist, cells] + sram_models
digest = hashlib.sha256()
for path in sources:
    digest.update(open(path, "rb").read())
build_dir = f"{arguments.out}/obj"
stamp = f"{build_dir}/inputs.sha"
binary = f"{build_dir}/Vscan_shift_tb"
if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
    print(f"bench unchanged, reusing {binary}", flush=True)
else:
    shutil.rmtree(build_dir, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "+define+FUNCTIONAL", "--top-module", "scan_shift_tb",
               "-j", str(arguments.threads), "--Mdir", build_dir, "-o", "Vscan_shift_tb"] + sources
    if run(command, f"{arguments.out}/build.log", arguments.timeout) != 0 or not os.path.isfile(binary):
        fail(f"verilator could not build the bench (see {arguments.out}/build.log)")
    with open(stamp, "w") as output:
        output.write(digest.hexdigest())

# Shift every chain
plusargs = [f"+seed={arguments.seed}"]
for chain in chains:
    plusargs += [f"+length{chain['index']}={lengths[chain['index']]}",
                 f"+inverted{chain['index']}={int(chain['inverted'])}"]
log = f"{arguments.out}/shift.log"
status = run([binary] + plusargs, log, arguments.timeout)
lines = open(log).read().splitlines()
for line in lines:
    if line.startswith(("chain ", "BENCH", "shifting", "%")):
        print(line, flush=True)
passed = status == 0 and any(line.startswith("BENCH PASS") for line in lines) \
    and not any("BENCH FAIL" in line for line in lines)
if not passed:
    fail(f"the shift run failed (status {status}, see {log})")
print("SCAN SHIFT PASS", flush=True)
