#!/usr/bin/env python3
# Sample-side reset assertion check

import argparse
import json
import os
import re
import shutil
import subprocess
import threading
import time
from concurrent.futures import ThreadPoolExecutor

from icarus_sim import KIT, ROOT, SRAM_MASTER, CheckError, copy_sources, design_sources, edit_file, main_guard, \
    require_file, require_tools, run_logged, say

# One line at a time from the corners that run side by side
ECHO_LOCK = threading.Lock()

TAG = "reset_assert"
BENCH = os.path.join(ROOT, "tb", "reset_assert_tb.sv")
CELL_DIR = os.path.join(KIT, "sg13g2_stdcell")
TOP = "cir_sample_side"

# Liberty of each corner that the delays and windows come from
CORNERS = {
    "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib",
    "slow": "sg13g2_stdcell_slow_1p08V_125C.lib",
}
# The flow maps against the aged slow view, which has the same cells and functions
MAP_CORNER = "slow"

# Wire estimate before placement: the sample side sits in one corner of the west channel
WIRE_LOAD_PF = 0.005
CLOCK_SLEW_NS = 0.15

FLOP_TYPES = ("sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_1", "sg13g2_dfrbp_2")
SYNC_SOURCES = ("cir_sync.sv", "cir_reset_sync.sv")
FIFO_OUTPUTS = ("rd_empty", "rd_valid", "rd_word", "rd_gap", "rd_head_gap", "overflow_count", "dropped_count")

# Fault: the reset synchronizer of the earlier RTL, which asserts its output as soon as the port falls
RTL_FAULT_FILE = "cir_reset_sync.sv"
RTL_FAULT_OLD = """  always_ff @(posedge clk) begin
    stage <= rst_in_n;
    released <= stage;
  end
"""
RTL_FAULT_NEW = """  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end
"""


def clock_figures():
    with open(os.path.join(ROOT, "design.json")) as handle:
        periods = {clock["port"]: clock["period_ns"] for clock in json.load(handle)["clocks"]}
    with open(os.path.join(ROOT, "constraints", "func.sdc")) as handle:
        sdc = handle.read()
    setup = dict((name, float(value)) for value, name in
                 re.findall(r"set_clock_uncertainty -setup ([\d.]+) \[get_clocks (\w+)\]", sdc))
    hold = re.search(r"set_clock_uncertainty -hold ([\d.]+) \[all_clocks\]", sdc)
    for port in ("adc_clk", "core_clk"):
        if port not in periods or port not in setup:
            raise CheckError(f"no period or setup uncertainty for {port} in design.json and the functional SDC")
    if not hold:
        raise CheckError("no hold uncertainty in the functional SDC")
    return periods, setup, float(hold.group(1))


def synthesize(sources, out):
    """Map the FIFO and the logic that feeds it, as the top level connects them, to the kit's cells."""
    require_tools("yosys")
    liberty = require_file(os.path.join(CELL_DIR, "lib", CORNERS[MAP_CORNER]))
    sram = require_file(os.path.join(KIT, "sg13g2_sram", "lib", SRAM_MASTER + "_typ_1p20V_25C.lib"))
    netlist = os.path.join(out, "sample_side.v")
    dont_use = " ".join("-dont_use " + cell for cell in (
        "sg13g2_lgcp_1", "sg13g2_sighold", "sg13g2_slgcp_1", "sg13g2_dfrbp_2", "sg13g2_sdf*", "sg13g2_dlhq*",
        "sg13g2_dlhr*", "sg13g2_dllr*", "sg13g2_dlygate*", "sg13g2_ebufn*", "sg13g2_einvn*"))
    script = os.path.join(out, "sample_side.ys")
    with open(script, "w") as handle:
        handle.write(f"""read_liberty -lib {liberty}
read_liberty -lib {sram}
read_slang --keep-hierarchy --top cir {" ".join(sources)}
hierarchy -check -top cir

# Cut the read enable from the control unit, keep the FIFO and its fan-in
cd cir
expose -input w:rd_en
select -set side c:u_fifo %ci*
delete c:* @side %d
delete -port x:* @side %d
expose {" ".join("w:" + name for name in FIFO_OUTPUTS)}
cd
rename cir {TOP}
hierarchy -check -top {TOP}
opt_clean -purge

# Synthesize as the flow does, naming each flop after its register
synth -top {TOP} -run :fine
opt -fast -full
memory_map
opt -full
techmap
synth -top {TOP} -run fine:check
splitnets
rename -wire t:*DFF*
flatten
opt_clean -purge
dfflibmap -liberty {liberty} {dont_use}
opt -purge
setundef -zero
abc -liberty {liberty} {dont_use} -D 6000
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets
opt_clean -purge
check -assert -mapped
stat
write_verilog -noexpr -nohex -nodec {netlist}
""")
    say(TAG, f"synthesizing the sample side from {len(sources)} RTL files")
    if os.path.exists(netlist):
        os.remove(netlist)
    code, lines = run_logged(["yosys", "-q", "-s", script, "-l", os.path.join(out, "yosys.log")],
                             os.path.join(out, "yosys.out"), TAG, 600)
    if code != 0 or not os.path.isfile(netlist):
        for line in lines[-20:]:
            say(TAG, "  " + line)
        raise CheckError(f"yosys failed (exit {code}), see {out}/yosys.log")
    return netlist


def plain_netlist(netlist, out):
    """Give every escaped name a plain one, which the SDF and the bench can both address, and list the flops."""
    with open(netlist) as handle:
        text = handle.read()

    # Read the cells with their source lines
    cells = []
    cell_pattern = re.compile(r"((?:  \(\*[^\n]*\*\)\n)*)  (sg13g2_\w+) (\\\S+ |\w+)\s*\((.*?)\);", re.S)
    for attributes, cell_type, name, body in cell_pattern.findall(text):
        source = re.search(r'src = "([^"]*)"', attributes)
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells.append((cell_type, name.strip().lstrip("\\"), pins, source.group(1) if source else ""))
    if not cells:
        raise CheckError(f"no kit cells found in {netlist}")

    # Rename
    plain = {}
    used = set(re.findall(r"\b[A-Za-z_]\w*\b", text))

    def rename(match):
        name = match.group(1)
        if name not in plain:
            base = re.sub(r"\W", "_", name)
            candidate = base
            suffix = 0
            while candidate in used:
                suffix += 1
                candidate = f"{base}_{suffix}"
            used.add(candidate)
            plain[name] = candidate
        return plain[name] + " "

    text = re.sub(r"\(\*[^\n]*\*\)\n", "", text)
    text = re.sub(r"\\(\S+) ", rename, text)
    clean = os.path.join(out, "sample_side_plain.v")
    with open(clean, "w") as handle:
        handle.write(text)

    def plain_net(net):
        net = net.strip()
        if net.startswith("\\"):
            return plain[net[1:].strip()]
        return net

    # Classify the flops
    ties = set(plain_net(pins["L_HI"]) for cell_type, _, pins, _ in cells if cell_type == "sg13g2_tiehi")
    flops = []
    for cell_type, name, pins, source in cells:
        if re.match(r"sg13g2_(s?df|dl)", cell_type) and cell_type not in FLOP_TYPES:
            raise CheckError(f"unsupported sequential cell {cell_type} ({name})")
        if cell_type not in FLOP_TYPES:
            continue
        for pin in ("CLK", "D", "Q", "RESET_B"):
            if pin not in pins:
                raise CheckError(f"flop {name} has no {pin} pin")
        clock = plain_net(pins["CLK"])
        if clock not in ("adc_clk", "core_clk"):
            raise CheckError(f"flop {name} is clocked by {clock}, not by a clock port")
        reset = plain_net(pins["RESET_B"])
        first_stage = os.path.basename(source.split(":")[0]) in SYNC_SOURCES and \
            re.search(r"(^|\.)stage\$", name) is not None
        flops.append({
            "name": name,
            "plain": plain.get(name, name),
            "type": cell_type,
            "clock": clock,
            "reset": not (reset in ties or reset == "1'b1"),
            "first_stage": first_stage,
            "source": source,
        })

    # Find the write index that the bench steers by
    index = []
    for bit in range(4):
        name = f"u_fifo.write_binary[{bit}]"
        if name not in plain:
            raise CheckError(f"no net {name} in the sample-side netlist")
        index.append(plain[name])

    adc = [flop for flop in flops if flop["clock"] == "adc_clk"]
    if not any("u_fifo.write_binary" in flop["name"] for flop in adc):
        raise CheckError("no write pointer flop in adc_clk")
    if not any("u_adc_reset." in flop["name"] for flop in adc):
        raise CheckError("no adc_clk reset synchronizer flop")
    say(TAG, f"{len(cells)} cells, {len(adc)} flops in adc_clk and {len(flops) - len(adc)} in core_clk, "
             f"{sum(flop['reset'] for flop in flops)} with a reset, "
             f"{sum(flop['first_stage'] for flop in flops)} synchronizer first stages")
    with open(os.path.join(out, "flops.txt"), "w") as handle:
        for flop in flops:
            handle.write(f"{flop['clock']:9s} {'reset' if flop['reset'] else 'no-reset':9s} "
                         f"{'first-stage' if flop['first_stage'] else '-':12s} {flop['name']} {flop['source']}\n")
    return clean, flops, index


def write_sdf(clean, flops, corner, periods, out):
    """Write the corner's cell delays and timing checks with OpenSTA."""
    require_tools("sta")
    liberty = require_file(os.path.join(CELL_DIR, "lib", CORNERS[corner]))
    sdf = os.path.join(out, f"sample_side_{corner}_sta.sdf")
    script = os.path.join(out, f"sdf_{corner}.tcl")
    reset_flops = [flop["plain"] for flop in flops if flop["reset"]]
    with open(script, "w") as handle:
        handle.write(f"""read_liberty {liberty}
read_verilog {clean}
link_design {TOP}
create_clock -name adc_clk -period {periods['adc_clk']} [get_ports adc_clk]
create_clock -name core_clk -period {periods['core_clk']} [get_ports core_clk]
set_clock_transition {CLOCK_SLEW_NS} [all_clocks]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load {WIRE_LOAD_PF} [get_nets *]
set_load 0.010 [all_outputs]
write_sdf -no_timestamp -no_version -digits 4 {sdf}

# The SDF writer leaves the reset arcs at zero, so report them apiece
foreach instance {{{" ".join(reset_flops)}}} {{
  puts "reset arc $instance"
  report_dcalc -from $instance/RESET_B -to $instance/Q -digits 4
}}
""")
    say(TAG, f"{corner}: writing cell delays and timing checks with OpenSTA")
    code, lines = run_logged(["sta", "-no_init", "-exit", script], os.path.join(out, f"sta_{corner}.log"), TAG, 600)
    errors = [line for line in lines if line.startswith("Error")]
    if code != 0 or errors or not os.path.isfile(sdf):
        raise CheckError(f"OpenSTA failed on {corner} (exit {code}): {errors[:1]}, see {out}/sta_{corner}.log")

    # Read the reset arcs
    reset_delay = {}
    instance = None
    for line in lines:
        match = re.match(r"reset arc (\S+)", line)
        if match:
            instance = match.group(1)
        match = re.match(r"Delay = ([-\d.]+)", line.strip())
        if match and instance:
            reset_delay[instance] = max(reset_delay.get(instance, 0.0), float(match.group(1)))
    missing = [name for name in reset_flops if name not in reset_delay]
    if missing:
        raise CheckError(f"OpenSTA gave no reset arc delay for {len(missing)} flops, first {missing[0]}")
    return sdf, reset_delay


def sdf_blocks(text):
    return re.findall(r'\(CELL\n  \(CELLTYPE "(\w+)"\)\n  \(INSTANCE ([^)]*)\)\n(.*?)\n \)\n', text, re.S)


def triple_maximum(triple):
    values = [float(value) for value in triple.split(":") if value.strip()]
    if not values:
        raise CheckError(f"empty SDF value ({triple})")
    return max(values)


def read_windows(sdf_text, flops, uncertainty_setup, uncertainty_hold):
    """Take each flop's setup, hold, recovery and removal from the SDF, widened by the clock uncertainty.

    The netlist has ideal clocks, so the uncertainty stands in for the skew that the clock tree adds.
    """
    checks = {}
    for _, instance, body in sdf_blocks(sdf_text):
        found = {}
        for kind, pin, value in re.findall(r"\((SETUP|HOLD|RECOVERY|REMOVAL) \((?:posedge|negedge) (\w+)\) "
                                           r"\(posedge CLK\) \(([^()]*)\)\)", body):
            found[(kind, pin)] = max(found.get((kind, pin), -1.0e9), triple_maximum(value))
        if found:
            checks[instance.strip()] = found
    windows = {}
    for flop in flops:
        found = checks.get(flop["plain"])
        if not found or ("SETUP", "D") not in found or ("HOLD", "D") not in found:
            raise CheckError(f"no setup and hold for {flop['name']} in the SDF")
        if flop["reset"] and (("RECOVERY", "RESET_B") not in found or ("REMOVAL", "RESET_B") not in found):
            raise CheckError(f"no recovery and removal for {flop['name']} in the SDF")
        setup = uncertainty_setup[flop["clock"]]
        windows[flop["plain"]] = {
            "setup": found[("SETUP", "D")] + setup,
            "hold": found[("HOLD", "D")] + uncertainty_hold,
            "recovery": found.get(("RECOVERY", "RESET_B"), 0.0) + setup,
            "removal": found.get(("REMOVAL", "RESET_B"), 0.0) + uncertainty_hold,
        }
    return windows


def simulation_sdf(sdf_text, reset_delay, path):
    """Keep only the cell delays, one value each, with the reset arcs filled in."""
    cells = []
    for cell_type, instance, body in sdf_blocks(sdf_text):
        if not instance.strip():
            continue
        delay = re.search(r"  \(DELAY\n.*?\n  \)", body, re.S)
        if not delay:
            continue
        text = delay.group(0)
        if instance.strip() in reset_delay:
            value = f"({reset_delay[instance.strip()]:.4f})"
            text, count = re.subn(r"\(IOPATH RESET_B Q \([^()]*\) \([^()]*\)\)",
                                  f"(IOPATH RESET_B Q {value} {value})", text)
            if count != 1:
                raise CheckError(f"no reset arc for {instance} in the SDF")
        text = re.sub(r"\(([-\d.]*:[-\d.]*:[-\d.]*)\)", lambda match: f"({triple_maximum(match.group(1)):.4f})", text)
        cells.append(f' (CELL\n  (CELLTYPE "{cell_type}")\n  (INSTANCE {instance})\n{text}\n )\n')
    if not cells:
        raise CheckError("no cell delays in the SDF")
    with open(path, "w") as handle:
        handle.write(f'(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "{TOP}")\n (DIVIDER /)\n (TIMESCALE 1ns)\n')
        handle.writelines(cells)
        handle.write(")\n")
    return len(cells)


def write_monitors(flops, windows, index, corner, path):
    """Write the bench's probes and one window checker for each flop that is not a synchronizer first stage."""
    lines = [f"// Window checkers for the {corner} corner", ""]
    lines.append(f"  wire [3:0] write_index = {{{', '.join('dut.' + net for net in reversed(index))}}};")
    checked = [flop for flop in flops if not flop["first_stage"]]
    lines.append(f"  localparam int ADC_FLOPS_CHECKED = {sum(flop['clock'] == 'adc_clk' for flop in checked)};")
    lines.append(f"  localparam int CORE_FLOPS_CHECKED = {sum(flop['clock'] == 'core_clk' for flop in checked)};")
    lines.append(f"  localparam int FIRST_STAGES = {len(flops) - len(checked)};")
    for number, flop in enumerate(checked):
        window = windows[flop["plain"]]
        cell = "dut." + flop["plain"]
        reset = f"{cell}.RESET_B" if flop["reset"] else "1'b1"
        lines.append("")
        lines.append(f"  reset_assert_window #(.NAME(\"{flop['name']}\"), .DOMAIN(\"{flop['clock']}\"), "
                     f".SETUP({window['setup']:.4f}), .HOLD({window['hold']:.4f}), "
                     f".RECOVERY({window['recovery']:.4f}), .REMOVAL({window['removal']:.4f})) window_{number} (")
        lines.append(f"    .clk({cell}.CLK), .d({cell}.D), .q({cell}.Q), .reset_n({reset}));")
        lines.append(f"  always @(window_{number}.notify) {cell}.notifier = window_{number}.notify;")

    # Report the data change nearest a window in each domain
    lines += ["", "  task automatic report_closest();", "    real best;", "    string where;"]
    for clock in ("adc_clk", "core_clk"):
        lines += ["    best = 1.0e9;", "    where = \"none\";"]
        for number, flop in enumerate(checked):
            if flop["clock"] == clock:
                lines.append(f"    if (window_{number}.closest < best) begin best = window_{number}.closest; "
                             f"where = \"{flop['name']}\"; end")
        lines.append(f"    note($sformatf(\"{clock}: the data change nearest a window is %0.3f ns outside it, at %0s\", "
                     "best, where));")
    lines.append("  endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(checked)


def compile_bench(clean, corner, folder):
    require_tools("iverilog")
    models = [require_file(os.path.join(CELL_DIR, "verilog", name)) for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
    vvp = os.path.join(folder, "reset_assert.vvp")
    command = ["iverilog", "-g2012", "-gspecify", "-I", folder, "-o", vvp, "-s", "reset_assert_tb", BENCH, clean] + models
    say(TAG, f"{corner}: compiling {os.path.relpath(BENCH, ROOT)} with the netlist and the kit's cell models")
    code, lines = run_logged(command, os.path.join(folder, "compile.log"), TAG, 600)
    errors = [line for line in lines[1:] if "error" in line.lower() or ("sorry" in line.lower() and "ifnone" not in line)]
    if code != 0 or not os.path.isfile(vvp) or errors:
        for line in errors[:20]:
            say(TAG, "  " + line)
        raise CheckError(f"iverilog failed on {corner} (exit {code}), see {folder}/compile.log")
    return vvp


def simulate(vvp, sdf, corner, step_ps, folder, timeout):
    """Run one corner's bench and return its verdict."""
    require_tools("vvp")
    start = time.time()
    command = ["vvp", "-n", vvp, f"+sdf={sdf}", f"+step_ps={step_ps}"]
    lines = []
    with open(os.path.join(folder, "sim.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            with ECHO_LOCK:
                print(f"{TAG} {corner}:   {lines[-1]}", flush=True)
        code = process.wait()
        timer.cancel()
    if time.time() - start >= timeout:
        raise CheckError(f"vvp timed out after {timeout} s on {corner}")
    with ECHO_LOCK:
        say(TAG, f"{corner}: simulation took {time.time() - start:.0f} s")
    sdf_problems = [line for line in lines if "SDF ERROR" in line or "SDF WARNING" in line]
    if sdf_problems:
        raise CheckError(f"{len(sdf_problems)} SDF messages on {corner}, first: {sdf_problems[0].strip()}")
    if code != 0:
        raise CheckError(f"vvp exit {code} on {corner}")
    violations = [line for line in lines if "RESET_ASSERT VIOLATION" in line]
    failures = [line for line in lines if "RESET_ASSERT FAIL" in line]
    passed = any(line.strip() == "RESET_ASSERT PASS" for line in lines)
    return passed, violations, failures


def check(args):
    out = os.path.join(ROOT, args.out)
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    require_file(BENCH)
    periods, uncertainty_setup, uncertainty_hold = clock_figures()

    sources = design_sources()
    subject = "sample side"
    if args.fault:
        sources = copy_sources(sources, os.path.join(out, "fault_rtl"))
        edit_file(os.path.join(out, "fault_rtl", RTL_FAULT_FILE), RTL_FAULT_OLD, RTL_FAULT_NEW)
        say(TAG, f"fault: a copy of the RTL whose {RTL_FAULT_FILE} asserts its output as soon as the port falls")
        subject += " with the reset synchronizer that asserts at once"

    netlist = synthesize(sources, out)
    clean, flops, index = plain_netlist(netlist, out)

    benches = []
    for corner in args.corners:
        folder = os.path.join(out, corner)
        os.makedirs(folder)
        sdf, reset_delay = write_sdf(clean, flops, corner, periods, folder)
        with open(sdf) as handle:
            sdf_text = handle.read()
        windows = read_windows(sdf_text, flops, uncertainty_setup, uncertainty_hold)
        adc_windows = [windows[flop["plain"]] for flop in flops if flop["clock"] == "adc_clk" and not flop["first_stage"]]
        say(TAG, f"{corner}: adc_clk windows from -{max(w['setup'] for w in adc_windows):.3f} "
                 f"to +{max(w['hold'] for w in adc_windows):.3f} ns at the widest, clock uncertainty included; "
                 f"reset arcs {min(reset_delay.values()):.3f} to {max(reset_delay.values()):.3f} ns")
        simulation = os.path.join(folder, "sample_side.sdf")
        cells = simulation_sdf(sdf_text, reset_delay, simulation)
        checked = write_monitors(flops, windows, index, corner, os.path.join(folder, "reset_assert_netlist.vh"))
        say(TAG, f"{corner}: delays for {cells} cells, window checkers on {checked} flops")
        benches.append((compile_bench(clean, corner, folder), simulation, corner, folder))

    # Simulate the corners side by side
    say(TAG, f"simulating {len(benches)} corners with vvp, falls {args.step_ps} ps apart")
    with ThreadPoolExecutor(max_workers=len(benches)) as pool:
        runs = [pool.submit(simulate, vvp, sdf, corner, args.step_ps, folder, args.timeout)
                for vvp, sdf, corner, folder in benches]
        verdicts = []
        for run, (_, _, corner, _) in zip(runs, benches):
            passed, violations, failures = run.result()
            verdicts.append((corner, passed and not violations and not failures, violations, failures))

    # Pass only on every corner's own verdict
    bad = [verdict for verdict in verdicts if not verdict[1]]
    for corner, good, violations, failures in verdicts:
        say(TAG, f"{corner}: {'clean' if good else 'FAILED'}, {len(violations)} violation lines and "
                 f"{len(failures)} failure lines printed")
    if bad:
        corner, _, violations, failures = bad[0]
        first = (violations + failures + ["no RESET_ASSERT PASS line"])[0].strip()
        raise CheckError(f"{len(bad)} of {len(verdicts)} corners failed on the {subject}, first: {first}")
    say(TAG, f"PASS: no window violation and every word delivered once, in order and flagged, on the {subject} "
             f"at {' and '.join(args.corners)}")


def main():
    parser = argparse.ArgumentParser(description="Gate-level sweep of adc_rst_n across the adc_clk period")
    parser.add_argument("--fault", action="store_true",
                        help="use a reset synchronizer that asserts its output as soon as the port falls")
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNERS), default=["fast", "slow"])
    parser.add_argument("--step-ps", type=int, default=20, help="spacing of the falls in picoseconds")
    parser.add_argument("--out", default="build/verify/reset_assert")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each simulation")
    args = parser.parse_args()
    main_guard(TAG, lambda: check(args))


if __name__ == "__main__":
    main()
