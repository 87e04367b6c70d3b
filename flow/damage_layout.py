# Damaged layout copies for the report faults

import re
import sys

import odb

if len(sys.argv) != 4 or sys.argv[3] not in ("rule", "layer", "weak_clock", "weak_data"):
    print("usage: damage_layout.py SOURCE.odb TARGET.odb rule|layer|weak_clock|weak_data")
    sys.exit(1)
source, target, damage = sys.argv[1:]

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|slgcp|lgcp)_")


def span(net):
    box = net.getTermBBox()
    return box.dx() + box.dy()


# Walk the clock trees
tree_cells = set()
trunk = []
seen = set()
queue = [block.findBTerm(port).getNet() for port in ("core_clk", "adc_clk", "reg_clk")]
while queue:
    net = queue.pop(0)
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    leaf = False
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if TREE_CELL.match(inst.getMaster().getName()):
            tree_cells.add(inst.getName())
            queue += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
        elif not inst.getMaster().getName().startswith("sg13g2_antenna"):
            leaf = True
    if not leaf:
        trunk.append(net)


# Decode a wire into its segments
def segments(wire):
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = width = point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return found
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            point = None
        elif opcode == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()
            width = layer.getWidth()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if point is not None and (x, y) != point:
                found.append((layer, width, point, (x, y)))
            point = (x, y)


# Pick the longest trunk net that is clean to start with, so that the damage alone fails it
def clean(net):
    for layer, width, start, end in segments(net.getWire()):
        length = abs(end[0] - start[0]) + abs(end[1] - start[1])
        on_rule = layer.getName() in ("Metal4", "Metal5") and width >= 2 * layer.getWidth()
        if not on_rule and length > 3 * block.getDbUnitsPerMicron():
            return False
    return net.getNonDefaultRule() is not None


routed = [net for net in trunk if net.getWire() is not None]
candidates = [net for net in routed if clean(net)] or routed
victim = max(candidates, key=lambda net: net.getWire().getLength()) if candidates else None

if damage == "rule":
    if victim is None:
        print("FAIL no routed trunk net to damage")
        sys.exit(1)
    print(f"removing the non-default rule from {victim.getName()}")
    victim.setNonDefaultRule(None)
    print(f"damaged net {victim.getName()}")

# Redraw every segment of the net on Metal3 at the default width, without vias
if damage == "layer":
    if victim is None:
        print("FAIL no routed trunk net to damage")
        sys.exit(1)
    moved = [(start, end) for _, _, start, end in segments(victim.getWire())]
    metal3 = tech.findLayer("Metal3")
    odb.dbWire_destroy(victim.getWire())
    wire = odb.dbWire_create(victim)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for start, end in moved:
        encoder.newPath(metal3, "ROUTED")
        encoder.addPoint(*start)
        encoder.addPoint(*end)
    encoder.end()
    print(f"moved {len(moved)} segments of {victim.getName()} to Metal3")
    print(f"damaged net {victim.getName()}")

# Swap the driver of the longest clock or data net for the weakest buffer
if damage in ("weak_clock", "weak_data"):
    weakest = db.findMaster("sg13g2_buf_1")
    candidates = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not master.startswith("sg13g2_buf_") or master == "sg13g2_buf_1":
            continue
        if (inst.getName() in tree_cells) != (damage == "weak_clock"):
            continue
        output = inst.findITerm("X")
        if output is not None and output.getNet() is not None:
            candidates.append((span(output.getNet()), inst))
    if not candidates:
        print("FAIL no buffer to weaken")
        sys.exit(1)
    length, inst = max(candidates, key=lambda item: item[0])
    print(f"swapping {inst.getName()} ({inst.getMaster().getName()}, net span {length / block.getDbUnitsPerMicron():.0f} um) "
          f"for sg13g2_buf_1")
    inst.swapMaster(weakest)

    # Name the driver and load pins as the timer prints them
    output = inst.findITerm("X")
    for iterm in [output] + [load for load in output.getNet().getITerms() if load.isInputSignal()]:
        name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        print(f"damaged pin {name.replace(chr(92), '')}")

odb.write_db(db, target)
print(f"wrote {target}")
