# Lane seeds

import os
import re
import sys
from collections import Counter
from random import Random

import odb
from openroad import Design, Tech

build = os.environ["BUILD"]
sram_master = os.environ["SRAM_MASTER"]
halo_um = float(os.environ["MACRO_HALO"])
inner_um, outer_um = (float(value) for value in os.environ["LANE_BAND_REACH"].split())
fanout_limit = int(os.environ["LANE_FANOUT_LIMIT"])

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_pdn.odb")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
lane_pattern = re.compile(r"^g_lane\\?\[(\d)\\?\]\.")


def to_dbu(value):
    return int(round(value * dbu))


# Seed each lane with its named cells
lane_of = {}
for inst in block.getInsts():
    found = lane_pattern.match(inst.getName())
    if found and not inst.getMaster().isBlock():
        lane_of[inst.getName()] = int(found.group(1))
seeded = len(lane_of)
print(f"named lane cells {seeded}")
if sorted(set(lane_of.values())) != list(range(8)):
    sys.exit("ERROR: named cells of lanes 0 to 7 not found")

# Spread the lanes over the unnamed logic
# A logic cell joins a lane when every lane cell it touches, over nets of at most
# LANE_FANOUT_LIMIT pins, is of that lane. Cells between lanes, or touching none, stay free.
free = [inst for inst in block.getInsts()
        if inst.getName() not in lane_of and not inst.getMaster().isBlock()
        and str(inst.getMaster().getType()).startswith("CORE") and not inst.getName().startswith(("u_", "g_"))]
print(f"unnamed logic cells {len(free)}")
for sweep in range(1, 40):
    joined = {}
    for inst in free:
        name = inst.getName()
        if name in lane_of:
            continue
        lanes = set()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                continue
            iterms = net.getITerms()
            if len(iterms) > fanout_limit:
                continue
            for other in iterms:
                lane = lane_of.get(other.getInst().getName())
                if lane is not None:
                    lanes.add(lane)
        if len(lanes) == 1:
            joined[name] = lanes.pop()
    if not joined:
        break
    lane_of.update(joined)
    print(f"sweep {sweep}: {len(joined)} cells joined a lane")
print(f"lane cells {len(lane_of)} ({len(lane_of) - seeded} unnamed)")

# Find each lane's band on its bank's pin edge
# The two middle bands of a column share the gap between their banks.
banks = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == sram_master:
        found = lane_pattern.match(inst.getName())
        banks[int(found.group(1))] = inst
if sorted(banks) != list(range(8)):
    sys.exit(f"ERROR: expected banks of lanes 0 to 7, found {sorted(banks)}")
halo = to_dbu(halo_um)
bands = {}
for lane, bank in banks.items():
    box = bank.getBBox()
    column = [other.getBBox() for other in banks.values() if abs(other.getBBox().xMin() - box.xMin()) < dbu]
    if bank.getOrient() == "R0":
        below = [other.yMax() for other in column if other.yMax() <= box.yMin()]
        y_low = (max(below) if below else core.yMin()) + halo
        y_high = box.yMin() - halo
    else:
        above = [other.yMin() for other in column if other.yMin() >= box.yMax()]
        y_low = box.yMax() + halo
        y_high = (min(above) if above else core.yMax()) - halo
    bands[lane] = [box.xMin(), y_low, box.xMax(), y_high, bank.getOrient()]

# Split a gap that two bands face, each taking the half at its own bank
original = {lane: list(band) for lane, band in bands.items()}
for lane, band in bands.items():
    for other, other_band in original.items():
        if other == lane or band[0] != other_band[0]:
            continue
        mine = original[lane]
        if mine[1] < other_band[3] and other_band[1] < mine[3]:
            middle = (max(mine[1], other_band[1]) + min(mine[3], other_band[3])) // 2
            middle -= middle % to_dbu(3.78)
            if band[4] == "R0":
                band[1] = max(band[1], middle)
            else:
                band[3] = min(band[3], middle)

# Widen each band toward the centre channel and the outer channel
centre = (core.xMin() + core.xMax()) // 2
for lane, band in bands.items():
    inner, outer = to_dbu(inner_um), to_dbu(outer_um)
    if band[2] <= centre:
        band[0] = max(core.xMin(), band[0] - outer)
        band[2] = band[2] + inner
    else:
        band[0] = band[0] - inner
        band[2] = min(core.xMax(), band[2] + outer)

# Seed each lane's cells in its band, and the rest in the centre channel
# Global placement starts from these places. Started from one cloud, the eight lanes
# interleave across the die, since each is tied to its bank only through a long pipeline.
counts = Counter(lane_of.values())
areas = Counter()
for name, lane in lane_of.items():
    master = block.findInst(name).getMaster()
    areas[lane] += master.getWidth() * master.getHeight()
for lane in range(8):
    x0, y0, x1, y1, orient = bands[lane]
    band_area = (x1 - x0) * (y1 - y0)
    print(f"lane {lane}: band {x0 / dbu:.2f} {y0 / dbu:.2f} {x1 / dbu:.2f} {y1 / dbu:.2f}, "
          f"{counts[lane]} cells, {areas[lane] / dbu / dbu:.0f} um2, "
          f"{100.0 * areas[lane] / band_area:.1f} % of the band")
    if areas[lane] > 0.7 * band_area:
        sys.exit(f"ERROR: lane {lane} fills {100.0 * areas[lane] / band_area:.1f} % of its band")

def shrink(low, high):
    # Seed into the middle fifth, so that placement starts crowded and spreads the cells
    # with its usual schedule, timing-driven steps included
    middle = (low + high) // 2
    half = max((high - low) // 10, to_dbu(8))
    return middle - half, middle + half


random = Random(1)
all_rows = list(block.getRows())
west_edge = max(band[2] for band in bands.values() if band[2] <= centre)
east_edge = min(band[0] for band in bands.values() if band[0] > centre)
seeded_cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or inst.isFixed() or not str(master.getType()).startswith("CORE"):
        continue
    lane = lane_of.get(inst.getName())
    if lane is None:
        x0, y0, x1, y1 = west_edge, core.yMin(), east_edge, core.yMax()
    else:
        x0, y0, x1, y1, orient = bands[lane]
    x0, x1 = shrink(x0, x1)
    y0, y1 = shrink(y0, y1)
    rows = [row for row in all_rows if y0 <= row.getBBox().yMin() <= y1 - master.getHeight()]
    row = rows[random.randrange(len(rows))]
    site = row.getSite().getWidth()
    x = x0 + site * random.randrange(max(1, (x1 - x0 - master.getWidth()) // site))
    inst.setOrient(row.getOrient())
    inst.setLocation(x - (x - row.getBBox().xMin()) % site, row.getBBox().yMin())
    inst.setPlacementStatus("PLACED")
    seeded_cells += 1
print(f"seeded {seeded_cells} cells")

# Code broadcast repeaters
# Each code bit reaches the window and first sum-tree stage of the four lanes of a side.
# Placed on one net, those loads drew the windows and sum trees of the four lanes together
# toward the code register, up to 700 um from their bands (runs/011). Each net of the code
# broadcast gets one repeater for each lane that it reaches, which takes over that lane's
# loads and is held in the lane's band, in order of code position along the band, while
# global placement runs (CODE_REPEATERS = fixed; free leaves it to move, none inserts none,
# the default until a run with repeaters reaches global route, runs/013). The code has two
# cycles to the first stage (the constraints' code register multicycle).
mode = os.environ.get("CODE_REPEATERS", "none")
if mode not in ("fixed", "free", "none"):
    sys.exit(f"ERROR: CODE_REPEATERS {mode} is not fixed, free or none")
repeaters = 0
if mode != "none":
    repeater_master = tech.getDB().findMaster("sg13g2_buf_2")
    passthrough = re.compile(r"^sg13g2_(buf|inv)_")
    code_flop = re.compile(r"^u_regs\.u_code_(west|east)\.code_(nz|sgn)\\?\[(\d+)\\?\]")
    groups = {}
    supplies = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is not None:
                    supplies[iterm.getMTerm().getName()] = iterm.getNet()
            if len(supplies) >= 2:
                break

    def walk(net, key, depth):
        for iterm in list(net.getITerms()):
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if passthrough.match(inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        walk(output.getNet(), key, depth + 1)
                continue
            lane = lane_of.get(inst.getName())
            if lane is not None:
                groups.setdefault((lane, key, depth, net.getName()), (net, []))[1].append(iterm)

    for inst in list(block.getInsts()):
        found = code_flop.match(inst.getName())
        if found:
            q = inst.findITerm("Q")
            if q is not None and q.getNet() is not None:
                walk(q.getNet(), (int(found.group(3)), found.group(2) == "sgn"), 0)
    if not groups:
        sys.exit("ERROR: no code broadcast loads found")
    for lane in range(8):
        keys = sorted(key for key in groups if key[0] == lane)
        if not keys:
            sys.exit(f"ERROR: lane {lane} has no code broadcast loads")
        x0, y0, x1, y1, orient = bands[lane]
        # The inner end of the band, beside the centre channel, where the plan puts the
        # window, tap gates and sum trees: from 3 to 40 % of the band's length from that end
        # and the middle three fifths of its height, in four rows. The samples come from the
        # west channel, so the window's first entry, which meets the last code position,
        # is at the west end of the area and the code positions fall towards the east.
        # Spread over the middle three fifths of the band instead, lane 0's second sum-tree
        # stage missed by 0.80 ns after placement (runs/013 V2).
        rows_n = 4
        cols_n = (len(keys) + rows_n - 1) // rows_n
        length = x1 - x0
        if x1 <= centre:
            left, right = x1 - length * 40 // 100, x1 - length * 3 // 100
        else:
            left, right = x0 + length * 3 // 100, x0 + length * 40 // 100
        low, high = y0 + (y1 - y0) // 5, y1 - (y1 - y0) // 5
        keys.sort(key=lambda key: (-key[1][0], key[1][1], key[2], key[3]))
        for index, key in enumerate(keys):
            net, loads = groups[key]
            column, row = divmod(index, rows_n)
            if column % 2:
                row = rows_n - 1 - row
            x = left + (right - left) * (2 * column + 1) // (2 * cols_n)
            y = low + (high - low) * (2 * row + 1) // (2 * rows_n)
            name = f"code_rep_{lane}_{repeaters}"
            repeater = odb.dbInst.create(block, repeater_master, name)
            out_net = odb.dbNet.create(block, f"{name}_x")
            for load in loads:
                load.disconnect()
                load.connect(out_net)
            repeater.findITerm("A").connect(net)
            repeater.findITerm("X").connect(out_net)
            for pin, supply in supplies.items():
                repeater.findITerm(pin).connect(supply)
            row = min(all_rows, key=lambda row: abs(row.getBBox().yMin() - y))
            repeater.setOrient(row.getOrient())
            repeater.setLocation(x - (x - row.getBBox().xMin()) % row.getSite().getWidth(), row.getBBox().yMin())
            repeater.setPlacementStatus("FIRM" if mode == "fixed" else "PLACED")
            repeaters += 1
    print(f"code broadcast repeaters ({mode}): {repeaters}, "
          f"{sum(len(loads) for _, loads in groups.values())} loads")

# Code registers in the centre channel
# The plan puts both copies of the code register in the centre channel. Left to global
# placement, the west copy went into the west column's bands (x 420 to 796 um in runs/014)
# and drew the windows of lanes 0 to 3 after it. CODE_REGISTER_PLACE = centre holds each
# copy, at half density, in a block of the channel's mid-height beside its column's bands
# while global placement runs; free (the default) leaves them to the placer.
register_mode = os.environ.get("CODE_REGISTER_PLACE", "free")
if register_mode not in ("centre", "free"):
    sys.exit(f"ERROR: CODE_REGISTER_PLACE {register_mode} is not centre or free")
if register_mode == "centre":
    block_width = to_dbu(60.0)
    middle_y = (core.yMin() + core.yMax()) // 2
    index_of = re.compile(r"\\?\[(\d+)\\?\]")
    for side, x_start in (("west", west_edge + to_dbu(10)), ("east", east_edge - to_dbu(10) - block_width)):
        cells = [inst for inst in block.getInsts() if inst.getName().startswith(f"u_regs.u_code_{side}.")]
        if not cells:
            sys.exit(f"ERROR: no cells of the {side} code register")
        cells.sort(key=lambda inst: ([int(n) for n in index_of.findall(inst.getName())], inst.getName()))
        site = all_rows[0].getSite().getWidth()
        row_height = all_rows[0].getBBox().dy()
        # rows needed at half density
        used = sum(2 * inst.getMaster().getWidth() for inst in cells)
        rows_needed = -(-used // block_width) + 1
        y_start = middle_y - rows_needed * row_height // 2
        rows = sorted((row for row in all_rows if row.getBBox().yMin() >= y_start
                       and row.getBBox().xMin() <= x_start and row.getBBox().xMax() >= x_start + block_width),
                      key=lambda row: row.getBBox().yMin())
        if len({row.getBBox().yMin() for row in rows}) != len(rows):
            sys.exit(f"ERROR: two rows at one height cover the {side} code register's block")
        row_index, x = 0, x_start
        for inst in cells:
            width = inst.getMaster().getWidth()
            if x + width > x_start + block_width:
                row_index, x = row_index + 1, x_start
            row = rows[row_index]
            x_legal = x - (x - row.getBBox().xMin()) % site
            inst.setOrient(row.getOrient())
            inst.setLocation(x_legal, row.getBBox().yMin())
            inst.setPlacementStatus("FIRM")
            x = x_legal + 2 * width + site
        print(f"{side} code register: {len(cells)} cells held at x {x_start / dbu:.1f} to "
              f"{(x_start + block_width) / dbu:.1f} um, y {rows[0].getBBox().yMin() / dbu:.1f} to "
              f"{rows[row_index].getBBox().yMax() / dbu:.1f} um")

design.writeDb(f"{build}/2_lanes.odb")
