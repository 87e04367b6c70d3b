# Pin placement

import os
import re
import sys

from openroad import Design, Tech

build = os.environ["BUILD"]
vertical_layer = os.environ["PIN_LAYER_VERTICAL"]
horizontal_layer = os.environ["PIN_LAYER_HORIZONTAL"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_2_macros.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width = die.xMax() / dbu
die_height = die.yMax() / dbu


def bit_order(name):
    found = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return (found.group(1), int(found.group(2) or 0))


def ports(*patterns):
    names = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    chosen = [name for name in names if any(re.match(pattern, name) for pattern in patterns)]
    return sorted(chosen, key=bit_order)


# Sort ports by edge
west = ports(r"smp_valid$", r"smp_data\[") + ports(r"adc_rst_n$")
west.insert(len(west) // 2, "adc_clk")
east = ports(r"rd_")
north = ports(r"scan_") + ports(r"reg_rst_n$", r"reg_clk$") + ports(r"cfg_")
north.insert(len(north) // 2, "core_clk")
north.insert(len(north) // 2 + 1, "core_rst_n")

all_signal = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
assigned = set(west) | set(east) | set(north)
missing = [name for name in assigned if block.findBTerm(name) is None]
if missing:
    sys.exit(f"ERROR: ports not in the netlist: {missing}")
unassigned = sorted(all_signal - assigned)
if unassigned:
    sys.exit(f"ERROR: ports without an edge: {unassigned}")
print(f"west {len(west)}, east {len(east)}, north {len(north)} ports")

# Find the channel centre from the macros
# The north ports sit over the centre channel, with core_clk at its middle, because the
# register port logic and the core_clk root lie at the channel's north end.
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
column_edges = sorted({inst.getBBox().xMin() for inst in macros} | {inst.getBBox().xMax() for inst in macros})
if len(column_edges) != 4:
    sys.exit(f"ERROR: expected two macro columns, found edges {column_edges}")
centre_x = (column_edges[1] + column_edges[2]) / 2 / dbu
centre_width = (column_edges[2] - column_edges[1]) / dbu

# Space the pins on the track grid
# Side pins use every third 0.42 um Metal3 track, north pins every fourth 0.48 um Metal2 track.
side_pitch = 3 * 0.42
north_pitch = 4 * 0.48
if len(north) * north_pitch > centre_width:
    sys.exit("ERROR: north ports do not fit over the centre channel")


def snap(value, pitch):
    return round(value / pitch) * pitch


def place_column(names, x, layer):
    start = snap(die_height / 2 - (len(names) - 1) * side_pitch / 2, 0.42)
    for index, name in enumerate(names):
        y = start + index * side_pitch
        design.evalTclString(
            f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y:.3f}}} "
            f"-pin_size {{1.0 0.2}} -force_to_die_boundary")


# Place west and east at mid-height, bottom to top
place_column(west, 0.0, horizontal_layer)
place_column(east, die_width, horizontal_layer)

# Place north, west to east
clock_index = north.index("core_clk")
start = snap(centre_x - clock_index * north_pitch, 0.48)
for index, name in enumerate(north):
    x = start + index * north_pitch
    design.evalTclString(
        f"place_pin -pin_name {{{name}}} -layer {vertical_layer} -location {{{x:.3f} {die_height}}} "
        f"-pin_size {{0.2 1.0}} -force_to_die_boundary")

# Record the pins
unplaced = [bterm.getName() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getFirstPinPlacementStatus() in ("NONE", "UNPLACED")]
if unplaced:
    sys.exit(f"ERROR: unplaced ports {unplaced}")
with open(f"{os.environ['REPORTS']}/2_floorplan_pins.txt", "w") as report:
    for bterm in sorted(block.getBTerms(), key=lambda term: bit_order(term.getName())):
        box = bterm.getBBox()
        report.write(f"{bterm.getName()} {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f} "
                     f"{box.xMax() / dbu:.3f} {box.yMax() / dbu:.3f}\n")
print("all ports placed")

design.writeDb(f"{build}/2_floorplan.odb")
