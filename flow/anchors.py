# Register anchors at the SRAM read data pins and the readout edge

import os
import sys

from openroad import Design, Tech

build = os.environ["BUILD"]
halo_um = float(os.environ["MACRO_HALO"])
port_pattern = "rd_"

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/3_1_global.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
rows = list(block.getRows())
row_height = rows[0].getBBox().yMax() - rows[0].getBBox().yMin()
halo = int(round(halo_um * dbu))


def fail(message):
    print(f"ERROR: {message}", flush=True)
    sys.exit(1)


def is_flop(inst):
    return inst.getMaster().getName().startswith(("sg13g2_dfr", "sg13g2_sdfr"))


def is_buffer(inst):
    return inst.getMaster().getName().startswith("sg13g2_buf_")


def place_at(inst, x, y):
    width = inst.getMaster().getWidth()
    best = None
    for row in rows:
        box = row.getBBox()
        if abs(box.yMin() - y) > 2 * row_height:
            continue
        site = row.getSite().getWidth()
        left = min(max(x - width // 2, box.xMin()), box.xMax() - width)
        left = box.xMin() + (left - box.xMin()) // site * site
        distance = abs(left + width // 2 - x) + abs(box.yMin() - y)
        if best is None or distance < best[0]:
            best = (distance, left, box.yMin(), row.getOrient())
    if best is None:
        fail(f"no row near {x / dbu:.1f} {y / dbu:.1f} um for {inst.getName()}")
    inst.setOrient(best[3])
    inst.setLocation(best[1], best[2])
    inst.setPlacementStatus("PLACED")


def pin_center(iterm):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


# Place each read data register under its DOUT pin
# The register holds its value between reads, so a DOUT pin drives the register's enable
# multiplexer (one or two gates, and any buffer that placement repair added) and that
# drives the register. All stand at the pin's x, the gates in the first row outside the
# halo on the pin edge and the register in the second.
def read_path(net):
    paths = []
    for load in net.getITerms():
        inst = load.getInst()
        if not load.isInputSignal() or inst.getMaster().isBlock():
            continue
        gates = []
        # A buffer that timing-driven global placement kept after the second gate is
        # followed too (lane 4's A_DOUT[26] in runs/013 V3).
        while (not is_flop(inst) and len(gates) < 4
               and (len([gate for gate in gates if not is_buffer(gate)]) < 2 or is_buffer(inst))):
            gates.append(inst)
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
            if len(outputs) != 1:
                break
            loads = [other.getInst() for other in outputs[0].getNet().getITerms() if other.isInputSignal()]
            if len(loads) != 1:
                break
            inst = loads[0]
        if is_flop(inst):
            paths.append((gates, inst))
    return paths


srams = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if len(srams) != 8:
    fail(f"expected 8 SRAMs, found {len(srams)}")
read_registers = 0
for sram in srams:
    box = sram.getBBox()
    pins_south = sram.getOrient() == "R0"
    for iterm in sram.getITerms():
        name = iterm.getMTerm().getName()
        if not name.startswith("A_DOUT"):
            continue
        net = iterm.getNet()
        if net is None:
            fail(f"{sram.getName()}/{name} is unconnected")
        x, _ = pin_center(iterm)
        for gates, register in read_path(net):
            if pins_south:
                heights = [box.yMin() - halo - (1 + k) * row_height for k in (0, 1)]
            else:
                heights = [box.yMax() + halo + k * row_height for k in (0, 1)]
            for gate in gates:
                place_at(gate, x, heights[0])
            place_at(register, x, heights[1])
            read_registers += 1
print(f"read data registers placed at their pins: {read_registers}", flush=True)
if read_registers < 8 * 32:
    fail(f"only {read_registers} read data registers found behind 256 DOUT pins")

# Place the readout port registers at the east edge
# Each rd_ input is captured by a register and each rd_ output is driven by one, so
# they stand beside their pins.
port_registers = 0
for bterm in block.getBTerms():
    if not bterm.getName().startswith(port_pattern):
        continue
    net = bterm.getNet()
    pins = list(bterm.getBPins())
    if net is None or not pins:
        fail(f"port {bterm.getName()} has no net or no pin")
    pin_box = pins[0].getBBox()
    y = (pin_box.yMin() + pin_box.yMax()) // 2
    # Follow buffers that placement repair put between a port and its register
    cells = []
    if bterm.getIoType() == "INPUT":
        cells = [other.getInst() for other in net.getITerms()
                 if other.isInputSignal() and is_flop(other.getInst())]
    else:
        drivers = [other.getInst() for other in net.getITerms() if other.isOutputSignal()]
        while len(drivers) == 1 and is_buffer(drivers[0]):
            cells.append(drivers[0])
            input_net = drivers[0].findITerm("A").getNet()
            drivers = [other.getInst() for other in input_net.getITerms() if other.isOutputSignal()]
        if len(drivers) == 1 and is_flop(drivers[0]):
            cells.append(drivers[0])
        else:
            cells = []
    for cell in cells:
        x = core.xMax() - cell.getMaster().getWidth()
        place_at(cell, x, y)
        if is_flop(cell):
            port_registers += 1
print(f"readout port registers placed at the east edge: {port_registers}", flush=True)
if port_registers == 0:
    fail("no readout port register found")

design.writeDb(f"{build}/3_1_anchor.odb")
