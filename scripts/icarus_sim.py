# Icarus Verilog runs of the block

import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PDK_ROOT = os.environ.get("PDK_ROOT", "")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref")
SRAM_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Icarus prints this for every timing arc of the kit's cell models, which it ignores
SPECIFY_NOTE = "ifnone with an edge-sensitive path is not supported"


class CheckError(Exception):
    pass


def say(tag, text):
    print(f"{tag}: {text}", flush=True)


def require_tools(*names):
    missing = [name for name in names if shutil.which(name) is None]
    if missing:
        raise CheckError("missing tool: " + ", ".join(missing))


def require_file(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file: {path}")
    return path


def design_sources():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    return [os.path.join(ROOT, name) for name in design["files"]]


def kit_models():
    return [
        require_file(os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")),
        require_file(os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v")),
        require_file(os.path.join(KIT, "sg13g2_sram", "verilog", SRAM_MASTER + ".v")),
        require_file(os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")),
    ]


def copy_sources(sources, folder):
    os.makedirs(folder, exist_ok=True)
    copies = []
    for source in sources:
        target = os.path.join(folder, os.path.basename(source))
        shutil.copyfile(source, target)
        copies.append(target)
    return copies


def edit_file(path, old, new):
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        raise CheckError(f"fault edit does not match exactly once in {path}")
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))


def run_logged(command, log_path, tag, timeout, echo=False):
    """Run a command, keep its output in a log, and return its lines."""
    lines = []
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        try:
            process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True)
        except OSError as error:
            raise CheckError(f"cannot start {command[0]}: {error}")
        try:
            for line in process.stdout:
                log.write(line)
                line = line.rstrip("\n")
                lines.append(line)
                if echo:
                    print(f"{tag}:   {line}", flush=True)
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CheckError(f"{command[0]} timed out after {timeout} s")
    return process.returncode, lines


def convert_rtl(sources, out_file, log_path, tag):
    """Elaborate the SystemVerilog with Yosys and write plain Verilog that Icarus reads.

    The processes become registers and multiplexers, and no register gets an initial value.
    """
    require_tools("yosys")
    cell_lib = require_file(os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"))
    sram_lib = require_file(os.path.join(KIT, "sg13g2_sram", "lib", SRAM_MASTER + "_typ_1p20V_25C.lib"))
    script = os.path.splitext(out_file)[0] + ".ys"
    with open(script, "w") as handle:
        handle.write(f"read_liberty -lib {cell_lib}\n")
        handle.write(f"read_liberty -lib {sram_lib}\n")
        handle.write("read_slang --keep-hierarchy --top cir " + " ".join(sources) + "\n")
        handle.write("hierarchy -check -top cir\n")
        handle.write("proc\n")
        handle.write("pmuxtree\n")
        handle.write("opt_clean\n")
        handle.write(f"write_verilog -noattr {out_file}\n")
    say(tag, f"converting {len(sources)} RTL files with yosys into {os.path.relpath(out_file, ROOT)}")
    if os.path.exists(out_file):
        os.remove(out_file)
    code, lines = run_logged(["yosys", "-q", "-s", script], log_path, tag, 600)
    if code != 0 or not os.path.isfile(out_file):
        for line in lines[-20:]:
            say(tag, "  " + line)
        raise CheckError(f"yosys failed (exit {code}), see {log_path}")


def compile_bench(top, bench, design_files, out_vvp, log_path, tag):
    require_tools("iverilog")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", out_vvp, "-s", top, bench] + design_files + kit_models()
    say(tag, f"compiling {os.path.relpath(bench, ROOT)} with iverilog")
    if os.path.exists(out_vvp):
        os.remove(out_vvp)
    code, lines = run_logged(command, log_path, tag, 1800)
    notes = [line for line in lines[1:] if SPECIFY_NOTE in line]
    others = [line for line in lines[1:] if SPECIFY_NOTE not in line]
    for line in others[:30]:
        say(tag, "  " + line)
    if notes:
        say(tag, f"iverilog ignores the timing arcs of the cell models ({len(notes)} notes in the log)")
    if code != 0 or not os.path.isfile(out_vvp):
        raise CheckError(f"iverilog failed (exit {code}), see {log_path}")


def run_bench(out_vvp, log_path, tag, timeout):
    require_tools("vvp")
    say(tag, "simulating with vvp")
    return run_logged(["vvp", "-n", out_vvp], log_path, tag, timeout, echo=True)


def main_guard(tag, body):
    try:
        body()
    except CheckError as error:
        say(tag, f"FAIL: {error}")
        sys.exit(1)
