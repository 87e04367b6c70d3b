# Damaged layout copies for the floorplan check

import os
import sys

import odb

source, target, damage = sys.argv[1], sys.argv[2], sys.argv[3]
sram_master = os.environ["SRAM_MASTER"]

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()


def turn_macro():
    mirrored = [inst for inst in block.getInsts()
                if inst.getMaster().getName() == sram_master and inst.getOrient() == "MX"]
    if not mirrored:
        sys.exit("ERROR: no MX macro to damage")
    macro = mirrored[0]
    x, y = macro.getBBox().xMin(), macro.getBBox().yMin()
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R0")
    macro.setLocation(x, y)
    moved = macro.getBBox()
    macro.setLocation(2 * x - moved.xMin(), 2 * y - moved.yMin())
    macro.setPlacementStatus("FIRM")
    print(f"turned {macro.getName()} from MX to R0")


def move_port():
    port = block.findBTerm("smp_valid")
    if port is None:
        sys.exit("ERROR: no port smp_valid to damage")
    die = block.getDieArea()
    for bpin in port.getBPins():
        for box in bpin.getBoxes():
            width = box.xMax() - box.xMin()
            layer = box.getTechLayer()
            low, high = box.yMin(), box.yMax()
        odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(port)
    odb.dbBox_create(bpin, layer, die.xMax() - width, low, die.xMax(), high)
    bpin.setPlacementStatus("PLACED")
    print("moved smp_valid from the west to the east edge")


# Apply one damage
if damage == "macro":
    turn_macro()
elif damage == "port":
    move_port()
else:
    sys.exit(f"ERROR: unknown damage {damage}")

odb.write_db(db, target)
