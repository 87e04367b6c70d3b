# Damaged scan chain copies for the chain report and the shift simulation

import re
import sys

import odb
from openroad import Design, Tech

source, target, damage = sys.argv[1], sys.argv[2], sys.argv[3]
verilog = sys.argv[4] if len(sys.argv) > 4 else None

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()


def fail(message):
    print(f"ERROR: {message}", flush=True)
    sys.exit(1)


def is_buffer(inst):
    return re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()) is not None


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
    return drivers[0] if len(drivers) == 1 else None


# Follow a clock pin back to its port
def clock_root(iterm):
    net = iterm.getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source_pin = driver(net)
        if source_pin is None:
            return None
        inst = source_pin.getInst()
        if inst.findITerm("GCLK") is not None:
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(inst):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


# Find the scan pin that a net feeds, through buffers
def successor(net):
    pending = [net]
    while pending:
        net = pending.pop()
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out["):
                return bterm
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD" or (iterm.getMTerm().getName() == "D"
                                                         and inst.findITerm("GATE_N") is not None):
                return iterm
            if is_buffer(inst):
                pending.append(inst.findITerm("X").getNet())
    return None


# Find the flop that drives a net, through buffers
def source_flop(net):
    while net is not None:
        pin = driver(net)
        if pin is None:
            return None
        inst = pin.getInst()
        if inst.findITerm("SCD") is not None:
            return inst
        if not is_buffer(inst):
            return None
        net = inst.findITerm("A").getNet()
    return None


scan_flops = sorted((inst for inst in block.getInsts() if inst.findITerm("SCD") is not None),
                    key=lambda inst: inst.getName())
if len(scan_flops) < 2:
    fail("fewer than two scan flops")


# Swap the scan inputs of two flops far apart
def swap_scan_data():
    first, second = scan_flops[len(scan_flops) // 3], scan_flops[2 * len(scan_flops) // 3]
    first_net = first.findITerm("SCD").getNet()
    second_net = second.findITerm("SCD").getNet()
    first.findITerm("SCD").connect(second_net)
    second.findITerm("SCD").connect(first_net)
    print(f"swapped the SCD nets of {first.getName()} and {second.getName()}")


# Move a synchronizer's first stage to the end of a chain of its own clock domain
def end_on_first_stage():
    for index in range(64):
        port = block.findBTerm(f"scan_out[{index}]")
        if port is None:
            break
        last = source_flop(port.getNet())
        if last is None:
            continue
        domain = clock_root(last.findITerm("CLK"))
        for stage in scan_flops:
            name = stage.getName().replace("\\", "")
            if not re.search(r"\.stage(\$|$)", name) or stage.getName() == last.getName():
                continue
            if clock_root(stage.findITerm("CLK")) != domain:
                continue
            following = successor(stage.findITerm("Q").getNet())
            if following is None or isinstance(following, odb.dbBTerm):
                continue
            following.connect(stage.findITerm("SCD").getNet())
            stage.findITerm("SCD").connect(last.findITerm("Q").getNet())
            port.disconnect()
            port.connect(stage.findITerm("Q").getNet())
            print(f"moved {stage.getName()} to the end of chain {index}, after {last.getName()}")
            return
    fail("no synchronizer first stage to move")


# Remove a lockup latch
def bypass_lockup():
    for inst in block.getInsts():
        if inst.findITerm("GATE_N") is None or inst.findITerm("D") is None:
            continue
        data_net = inst.findITerm("D").getNet()
        loads = [iterm for iterm in inst.findITerm("Q").getNet().getITerms() if iterm.getIoType() == "INPUT"]
        for iterm in loads:
            iterm.connect(data_net)
        name = inst.getName()
        odb.dbInst_destroy(inst)
        print(f"removed lockup latch {name} and joined its {len(loads)} loads to its input")
        return
    fail("no lockup latch to bypass")


# Apply one damage
if damage == "swap":
    swap_scan_data()
elif damage == "sync":
    end_on_first_stage()
elif damage == "lockup":
    bypass_lockup()
else:
    fail(f"unknown damage {damage}")

design.writeDb(target)
print(f"wrote {target}")
if verilog:
    design.evalTclString(f"write_verilog {verilog}")
    print(f"wrote {verilog}")
