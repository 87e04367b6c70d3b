# Scan chain report

import argparse
import json
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database", help="database with stitched chains (.odb)")
parser.add_argument("--chains", type=int, default=8, help="number of chains")
parser.add_argument("--spread", type=float, default=0.05, help="largest length spread, as a fraction")
parser.add_argument("--json", help="write each chain's length and polarity here")
arguments = parser.parse_args()

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


if not os.path.isfile(arguments.database):
    print(f"FAIL input: {arguments.database} does not exist")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    print(f"FAIL input: {arguments.database} holds no block")
    sys.exit(1)
print(f"read {arguments.database}", flush=True)


# Classify cells by their pins
def pins(master):
    return {mterm.getName() for mterm in master.getMTerms()}


def is_scan_flop(master):
    return {"CLK", "SCD", "SCE"} <= pins(master)


def is_latch(master):
    return "D" in pins(master) and ("GATE_N" in pins(master) or "GATE" in pins(master)) and "CLK" not in pins(master)


def is_clock_gate(master):
    return {"CLK", "GCLK"} <= pins(master)


def polarity(master):
    name = master.getName()
    if re.match(r"sg13g2_(buf|dlygate)", name):
        return 0
    if re.match(r"sg13g2_inv", name):
        return 1
    return None


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == "INPUT" and iterm.getSigType() == "SIGNAL"]


def signal_outputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == "OUTPUT" and iterm.getSigType() == "SIGNAL"]


def single_driver(net):
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
    if len(ports) + len(drivers) != 1:
        return None
    return ports[0] if ports else drivers[0]


# Trace a clock pin back through buffers and clock gates to its port
def clock_domain(iterm):
    net = iterm.getNet()
    inverted = 0
    for _ in range(100):
        if net is None:
            return None
        driver = single_driver(net)
        if driver is None:
            return None
        if isinstance(driver, odb.dbBTerm):
            return driver.getName() + ("/inverted" if inverted else "")
        inst = driver.getInst()
        master = inst.getMaster()
        if is_clock_gate(master) and driver.getMTerm().getName() == "GCLK":
            net = inst.findITerm("CLK").getNet()
        elif polarity(master) is not None and len(signal_inputs(inst)) == 1:
            inverted ^= polarity(master)
            net = signal_inputs(inst)[0].getNet()
        else:
            return None
    return None


# Trace a tie input back through buffers to a tie cell
def tied_high(iterm):
    net = iterm.getNet()
    inverted = 0
    for _ in range(100):
        if net is None:
            return False
        driver = single_driver(net)
        if driver is None or isinstance(driver, odb.dbBTerm):
            return False
        master = driver.getInst().getMaster()
        if master.getName().startswith("sg13g2_tiehi"):
            return inverted == 0
        if master.getName().startswith("sg13g2_tielo"):
            return inverted == 1
        if polarity(master) is None:
            return False
        inverted ^= polarity(master)
        net = signal_inputs(driver.getInst())[0].getNet()
    return False


# Find the next chain elements on a net, through buffers and inverters
def next_elements(net, inverted):
    found = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm, inverted))
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if is_scan_flop(master) and pin == "SCD":
                found.append(("flop", inst, inverted))
            elif is_latch(master) and pin == "D":
                found.append(("latch", inst, inverted))
            elif polarity(master) is not None:
                for output in signal_outputs(inst):
                    pending.append((output.getNet(), inverted ^ polarity(master)))
    return found


def outputs_of(inst):
    nets = []
    for pin, inverted in (("Q", 0), ("Q_N", 1)):
        iterm = inst.findITerm(pin)
        if iterm is not None and iterm.getNet() is not None:
            nets.append((iterm.getNet(), inverted))
    return nets


# Read the synchronizers' first stages from the RTL
# A first stage is a register whose every assignment takes an input or a constant.
def first_stage_pattern():
    registers = set()
    modules = []
    for path in ("rtl/cir_sync.sv", "rtl/cir_reset_sync.sv"):
        text = open(path).read()
        modules += re.findall(r"^\s*module\s+(\w+)", text, re.M)
        assigned = {}
        for left, right in re.findall(r"(\w+)\s*<=\s*([^;]+);", text):
            assigned.setdefault(left, set()).add(right.strip())
        registers.update(left for left, rights in assigned.items() if not rights & assigned.keys())
    instances = set()
    instance = re.compile(r"\b(?:" + "|".join(modules) + r")\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", re.S)
    for path in sorted(os.listdir("rtl")):
        if path.endswith(".sv"):
            instances.update(instance.findall(open(f"rtl/{path}").read()))
    if not registers or not instances:
        print("FAIL input: no synchronizer first stage found in the RTL")
        sys.exit(1)
    return re.compile(r"(^|\.)(" + "|".join(sorted(instances)) + r")\.(" + "|".join(sorted(registers))
                      + r")(\$|\[|$)")


first_stage = first_stage_pattern()


def is_first_stage(inst):
    return first_stage.search(inst.getName().replace("\\", "")) is not None


scan_flops = [inst for inst in block.getInsts() if is_scan_flop(inst.getMaster())]
report("scan flops", bool(scan_flops), f"{len(scan_flops)} in the design")
if not scan_flops:
    sys.exit(1)
stages = sum(1 for inst in scan_flops if is_first_stage(inst))
report("synchronizer first stages", stages > 0, f"{stages} among the scan flops")

# Trace each chain from scan_in to scan_out
chains = []
membership = {}
for index in range(arguments.chains):
    source = block.findBTerm(f"scan_in[{index}]")
    sink_name = f"scan_out[{index}]"
    elements = []
    visited = set()
    broken = None
    if source is None or block.findBTerm(sink_name) is None:
        broken = "missing port"
    nets = [(source.getNet(), 0)] if source is not None else []
    ended = False
    while broken is None and not ended:
        found = []
        for net, inverted in nets:
            found += next_elements(net, inverted)
        if len(found) != 1:
            where = elements[-1][1].getName() if elements else f"scan_in[{index}]"
            broken = f"{len(found)} successors after {where}"
            break
        kind, item, inverted = found[0]
        if kind == "port":
            if item.getName() != sink_name:
                broken = f"ends on {item.getName()}"
            ended = True
            polarity_out = inverted
            break
        if item.getName() in visited:
            broken = f"loops back to {item.getName()}"
            break
        if len(elements) > len(scan_flops) + arguments.chains:
            broken = "runs longer than the design"
            break
        elements.append((kind, item))
        visited.add(item.getName())
        nets = [(net, inverted ^ extra) for net, extra in outputs_of(item)]
    flops = [item for kind, item in elements if kind == "flop"]
    for inst in flops:
        membership.setdefault(inst.getName(), []).append(index)
    chains.append({"index": index, "elements": elements, "flops": flops, "broken": broken,
                   "inverted": bool(polarity_out) if broken is None else None})

# Describe each chain
for chain in chains:
    index = chain["index"]
    runs = []
    lockups = []
    faults = []
    last_domain = None
    pending_lockup = None
    for kind, item in chain["elements"]:
        if kind == "latch":
            master = item.getMaster()
            gate = item.findITerm("GATE_N")
            if gate is None:
                faults.append(f"lockup {item.getName()} is a positive-level latch")
                gate = item.findITerm("GATE")
            domain = clock_domain(gate)
            if domain != last_domain:
                faults.append(f"lockup {item.getName()} is clocked by {domain}, not by the launching {last_domain}")
            reset = item.findITerm("RESET_B")
            if reset is not None and not tied_high(reset):
                faults.append(f"lockup {item.getName()} has RESET_B not tied high")
            pending_lockup = item.getName()
            lockups.append(item.getName())
            runs.append(["lockup", item.getName()])
            continue
        domain = clock_domain(item.findITerm("CLK"))
        if domain is None:
            faults.append(f"{item.getName()} has no traceable clock domain")
        if last_domain is not None and domain != last_domain:
            if pending_lockup is None:
                faults.append(f"domain changes from {last_domain} to {domain} without a lockup latch "
                              f"at {item.getName()}")
        pending_lockup = None
        if runs and runs[-1][0] == domain:
            runs[-1][1] += 1
        else:
            runs.append([domain, 1])
        last_domain = domain
    domains = [run[0] for run in runs if run[0] != "lockup"]
    changes = len(domains) - 1
    if changes > 1:
        faults.append(f"{changes} domain changes")
    chain["runs"] = runs
    chain["lockups"] = lockups
    chain["faults"] = faults
    chain["domains"] = domains
    arrangement = " > ".join(f"lockup {run[1]}" if run[0] == "lockup" else f"{run[0]} {run[1]}" for run in runs)
    last = chain["flops"][-1].getName() if chain["flops"] else "none"
    status = f"broken, {chain['broken']}" if chain["broken"] else ("inverting" if chain["inverted"] else "in phase")
    print(f"chain {index}: {len(chain['flops'])} flops, {arrangement or 'empty'}, {status}, last {last}", flush=True)

# Check the chains
for chain in chains:
    index = chain["index"]
    report(f"chain {index} connected", chain["broken"] is None and bool(chain["flops"]),
           chain["broken"] or f"scan_in[{index}] to scan_out[{index}]")
    report(f"chain {index} domains", not chain["faults"],
           "; ".join(chain["faults"]) or f"{' then '.join(chain['domains'])}, "
                                         f"{len(chain['lockups'])} lockup latch{'es' if len(chain['lockups']) != 1 else ''}")
    last = chain["flops"][-1] if chain["flops"] else None
    report(f"chain {index} end", last is not None and not is_first_stage(last),
           f"{last.getName() if last else 'no flop'}"
           + (" is a synchronizer's first stage" if last is not None and is_first_stage(last) else ""))

outside = [inst.getName() for inst in scan_flops if inst.getName() not in membership]
report("every scan flop in a chain", not outside,
       f"{len(outside)} outside, e.g. {outside[:3]}" if outside else f"{len(scan_flops)} in chains")
twice = [name for name, owners in membership.items() if len(owners) > 1]
report("no scan flop in two chains", not twice, f"{len(twice)} in two, e.g. {twice[:3]}" if twice else "none")

lengths = [len(chain["flops"]) for chain in chains]
shortest, longest = min(lengths), max(lengths)
spread = (longest - shortest) / shortest if shortest else float("inf")
report("length spread", spread <= arguments.spread,
       f"{shortest} to {longest} flops, {100 * spread:.2f} % (limit {100 * arguments.spread:.0f} %)")

if arguments.json:
    with open(arguments.json, "w") as output:
        json.dump({"database": arguments.database,
                   "chains": [{"index": chain["index"], "length": len(chain["flops"]),
                               "inverted": chain["inverted"], "domains": chain["domains"],
                               "lockups": chain["lockups"]} for chain in chains]}, output, indent=2)
    print(f"wrote {arguments.json}", flush=True)

print(f"SCAN REPORT {'FAIL' if failures else 'PASS'}: {len(failures)} failed checks", flush=True)
sys.exit(1 if failures else 0)
