# Macro placement

import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]
sram_master = os.environ["SRAM_MASTER"]
halo_um = float(os.environ["MACRO_HALO"])
channel_density = int(os.environ["CHANNEL_MAX_DENSITY"])
channel_weights = [float(w) for w in os.environ["CHANNEL_WEIGHTS"].split()]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_1_outline.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def lane_of(name):
    # Take the first index at or before the path level that names the lane, so that
    # u_lane_3.u_bank..., g_lane[3].u_lane... and g[3].u_lane... all give lane 3
    levels = re.split(r"[./]", name)
    for depth, level in enumerate(levels):
        if "lane" in level.lower():
            for earlier in levels[: depth + 1]:
                found = re.search(r"(\d+)", earlier)
                if found:
                    return int(found.group(1))
    found = re.search(r"(\d+)", name)
    return int(found.group(1)) if found else None


# Find the banks by master and lane
banks = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != sram_master:
        continue
    lane = lane_of(inst.getName())
    if lane is None or lane in banks:
        sys.exit(f"ERROR: cannot assign a unique lane to {inst.getName()}")
    banks[lane] = inst
if sorted(banks) != list(range(8)):
    sys.exit(f"ERROR: expected banks of lanes 0 to 7, found {sorted(banks)}")
print(f"found {len(banks)} {sram_master} banks")

core = block.getCoreArea()
core_x0, core_y0 = core.xMin(), core.yMin()
core_width = core.xMax() - core.xMin()
core_height = core.yMax() - core.yMin()
master = banks[0].getMaster()
width, height = master.getWidth(), master.getHeight()
site_width = to_dbu(0.48)
row_height = to_dbu(3.78)

# Split the core width into channels
# West channel, west column, centre channel, east column, east channel. The width left beside
# the two columns is shared in the plan's proportions of 190 : 250 : 150 um; on a core of
# 2,000 um that is 594 um free, or 191, 252 and 151 um. Columns snap to the site grid.
free = core_width - 2 * width
west = free * channel_weights[0] / sum(channel_weights)
centre = free * channel_weights[1] / sum(channel_weights)
x_west = core_x0 + int(round(west / site_width)) * site_width
x_east = core_x0 + int(round((west + width + centre) / site_width)) * site_width
channels = {
    "west": (core_x0, x_west),
    "centre": (x_west + width, x_east),
    "east": (x_east + width, core.xMax()),
}
for name, (left, right) in channels.items():
    print(f"{name} channel {um(right - left):.2f} um wide")

# Stack each column
# North to south: R0 macro flush with the core top, its band, R0 macro, its band, the band of
# the next macro, MX macro, its band, MX macro flush with the core bottom. Four macros and
# four bands fill the core height, so each band is (core height - 4 x macro height) / 4, about
# 193 um on a 1,320 um core. The inner macros snap to whole rows.
band = (core_height - 4 * height) / 4
print(f"lane band {um(band):.2f} um deep")
slots = [
    ("R0", core_y0 + core_height - height),
    ("R0", core_y0 + int(round((core_height - 2 * height - band) / row_height)) * row_height),
    ("MX", core_y0 + int(round((height + band) / row_height)) * row_height),
    ("MX", core_y0),
]


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    box = inst.getBBox()
    inst.setLocation(x + (x - box.xMin()), y + (y - box.yMin()))
    inst.setPlacementStatus("FIRM")


# Place lanes 0 to 3 west and 4 to 7 east, north to south
report_lines = []
for lane, inst in sorted(banks.items()):
    column_x = x_west if lane < 4 else x_east
    orient, y = slots[lane % 4]
    place(inst, column_x, y, orient)
    box = inst.getBBox()
    line = (f"lane {lane} {inst.getName()} {orient} "
            f"{um(box.xMin()):.2f} {um(box.yMin()):.2f} {um(box.xMax()):.2f} {um(box.yMax()):.2f}")
    print(line)
    report_lines.append(line)

# Set halos
# Every side gets the same keep-out; rows are then cut around the macro and its halo.
halo = to_dbu(halo_um)
for inst in banks.values():
    odb.dbBox_create(inst, halo, halo, halo, halo)
design.evalTclString(f"cut_rows -halo_width_x {halo_um} -halo_width_y {halo_um}")

# Block the channels beside the macros
# Metal1 to Metal4 are blocked over the macros, so every north-south net (code register to
# the lanes, sample bus, readout data) passes through a channel beside them. The blockages
# there are partial: the global placer keeps the cells there under CHANNEL_MAX_DENSITY
# (22 % of their area in runs/017), and the placement stage drops them before legalizing,
# since the legalizer treats them as full blockages (flow/place.tcl). The channels at
# mid-height, between the inner bands, stay open for the FIFO and readout.
blockages = 0
for lane in range(4):
    _, y = slots[lane]
    bottom = max(core_y0, y - halo)
    top = min(core.yMax(), y + height + halo)
    for name, (left, right) in channels.items():
        if name == "west":
            right -= halo
        elif name == "east":
            left += halo
        else:
            left, right = left + halo, right - halo
        blockage = odb.dbBlockage_create(block, left, bottom, right, top)
        blockage.setMaxDensity(channel_density)
        blockages += 1
print(f"{blockages} partial blockages at {channel_density} % beside the macros")

os.makedirs(os.environ["REPORTS"], exist_ok=True)
with open(f"{os.environ['REPORTS']}/2_floorplan_macros.txt", "w") as report:
    report.write("\n".join(report_lines) + "\n")

design.writeDb(f"{build}/2_2_macros.odb")
