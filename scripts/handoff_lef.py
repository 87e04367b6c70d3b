# Block abstract

import argparse
import os
import re
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database", help="final database (.odb)")
parser.add_argument("lef", help="abstract to write")
arguments = parser.parse_args()

# Read the database
print(f"handoff_lef: reading {arguments.database}", flush=True)
if not os.path.isfile(arguments.database):
    print(f"handoff_lef: {arguments.database} does not exist", file=sys.stderr)
    sys.exit(1)
tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
if die.xMin() != 0 or die.yMin() != 0:
    print(f"handoff_lef: the die starts at ({die.xMin()}, {die.yMin()}), not at the origin", file=sys.stderr)
    sys.exit(1)

# Write the tool's abstract
# The tool covers each occupied layer with one rectangle that buries the pins, so only its pins
# and its list of obstructed layers are kept.
raw = arguments.lef + ".raw"
design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {raw}")
with open(raw) as source:
    text = source.read()
os.remove(raw)
obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
if obs is None:
    print("handoff_lef: write_abstract_lef wrote no obstruction", file=sys.stderr)
    sys.exit(1)
layers = re.findall(r"^\s*LAYER (\S+) ;", obs.group(1), re.M)
print(f"handoff_lef: write_abstract_lef obstructs {' '.join(layers)}", flush=True)

# Collect the pin shapes by layer
pins = {}
count = 0
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            pins.setdefault(layer.getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            count += 1
print(f"handoff_lef: {count} pin shapes on {' '.join(sorted(pins))}", flush=True)


# Split the die around the cut-outs into rectangles, slab by slab
def um(value):
    return f"{value / dbu:.6f}".rstrip("0").rstrip(".")


def obstruction(cutouts):
    ys = sorted({0, die.yMax()} | {y for box in cutouts for y in (box[1], box[3])})
    slabs = []
    for bottom, top in zip(ys, ys[1:]):
        spans = sorted((box[0], box[2]) for box in cutouts if box[1] <= bottom and box[3] >= top)
        free = []
        x = 0
        for left, right in spans:
            if left > x:
                free.append((x, left))
            x = max(x, right)
        if x < die.xMax():
            free.append((x, die.xMax()))
        if slabs and slabs[-1][2] == free and slabs[-1][1] == bottom:
            slabs[-1][1] = top
        else:
            slabs.append([bottom, top, free])
    return [(left, bottom, right, top) for bottom, top, free in slabs for left, right in free]


# Obstruct each layer outside its pins
# Cut each pin out with the spacing that a wide obstruction asks of a wire along the whole
# cut-out, so that a wire of the chip can cover the pin without a spacing error.
lines = ["  OBS"]
for name in layers:
    layer = block.getDataBase().getTech().findLayer(name)
    cutouts = []
    clearance = 0
    for x1, y1, x2, y2 in pins.get(name, []):
        spacing = layer.getSpacing()
        if layer.hasV55SpacingRules():
            length = max(x2 - x1, y2 - y1) + spacing
            spacing = max(spacing, layer.findV55Spacing(die.xMax(), length))
        clearance = max(clearance, spacing)
        cutouts.append((max(x1 - spacing, 0), max(y1 - spacing, 0),
                        min(x2 + spacing, die.xMax()), min(y2 + spacing, die.yMax())))
    rectangles = obstruction(cutouts)
    if cutouts:
        print(f"handoff_lef: {name} obstructed by {len(rectangles)} rectangles around {len(cutouts)} pin shapes, "
              f"up to {um(clearance)} um clear", flush=True)
    else:
        print(f"handoff_lef: {name} obstructed over the whole die", flush=True)
    lines.append(f"    LAYER {name} ;")
    for rectangle in rectangles:
        lines.append("     RECT  " + " ".join(um(value) for value in rectangle) + " ;")
lines.append("  END")

# Write the abstract
with open(arguments.lef, "w") as target:
    target.write(text[:obs.start()] + "\n".join(lines) + "\n" + text[obs.end():])
print(f"handoff_lef: wrote {arguments.lef}", flush=True)
