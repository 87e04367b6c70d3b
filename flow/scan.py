# Scan flop replacement

import os
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]
scan_map = dict(pair.split(":") for pair in os.environ["SCAN_MAP"].split())
enable_port = os.environ["SCAN_ENABLE_PORT"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_floorplan.odb")
block = design.getBlock()
db = design.getDb()

# Find the scan enable net
enable_term = block.findBTerm(enable_port)
if enable_term is None:
    sys.exit(f"ERROR: no port {enable_port}")
enable_net = enable_term.getNet()
if enable_net is None:
    enable_net = odb.dbNet_create(block, enable_port)
    enable_term.connect(enable_net)

scan_masters = {}
for flop, scan in scan_map.items():
    master = db.findMaster(scan)
    if master is None:
        sys.exit(f"ERROR: no scan master {scan}")
    scan_masters[flop] = master

# Replace every flop by its scan twin
# OpenROAD's scan_replace crashes on this kit once the grid exists, so the swap is done here,
# ahead of the grid. SCE goes to scan_en. Until the chains are stitched, SCD takes the flop's
# own output, which loads Q as a chain will and leaves no floating input.
flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in scan_masters]
counts = {}
for inst in flops:
    name = inst.getName()
    old_master = inst.getMaster().getName()
    connections = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None:
            connections[iterm.getMTerm().getName()] = net
    odb.dbInst_destroy(inst)

    scan_inst = odb.dbInst_create(block, scan_masters[old_master], name)
    if scan_inst is None:
        sys.exit(f"ERROR: could not create {name}")
    for pin, net in connections.items():
        scan_inst.findITerm(pin).connect(net)
    scan_inst.findITerm("SCE").connect(enable_net)
    output = connections.get("Q") or connections.get("Q_N")
    if output is None:
        output = odb.dbNet_create(block, f"{name}_scan_q")
        scan_inst.findITerm("Q").connect(output)
    scan_inst.findITerm("SCD").connect(output)
    counts[old_master] = counts.get(old_master, 0) + 1

# Report the flops
total = sum(counts.values())
for flop, count in sorted(counts.items()):
    print(f"{flop} -> {scan_map[flop]}: {count}")
print(f"scan flops: {total}")
left = [inst.getName() for inst in block.getInsts()
        if inst.getMaster().getName().startswith(("sg13g2_dfrbp", "sg13g2_dfrbpq"))]
if left:
    sys.exit(f"ERROR: {len(left)} flops without a scan twin, e.g. {left[:5]}")
latches = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_dl")
           and not inst.getMaster().getName().startswith("sg13g2_dlygate")]
if latches:
    print(f"note: {len(latches)} latches stay outside the chains")
with open(f"{os.environ['REPORTS']}/2_scan.txt", "w") as report:
    for flop, count in sorted(counts.items()):
        report.write(f"{flop} {scan_map[flop]} {count}\n")
    report.write(f"scan_flops {total}\n")

design.writeDb(f"{build}/2_scan.odb")
