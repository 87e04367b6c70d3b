# Floorplan and scan check

import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("placed", help="placed database (.odb)")
parser.add_argument("--floorplan", required=True, help="database after scan replacement, before placement")
parser.add_argument("--global-placement", action="store_true",
                    help="the database is globally placed, not legalized: cells in a keep-out are listed, not failed")
arguments = parser.parse_args()

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def setting(name):
    value = os.environ.get(name)
    if value is None:
        print(f"FAIL settings: {name} is not set (run through make)")
        sys.exit(1)
    return value


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL input: {path} does not exist")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        print(f"FAIL input: {path} holds no block")
        sys.exit(1)
    return db, block


def lane_of(name):
    levels = re.split(r"[./]", name)
    for depth, level in enumerate(levels):
        if "lane" in level.lower():
            for earlier in levels[: depth + 1]:
                found = re.search(r"(\d+)", earlier)
                if found:
                    return int(found.group(1))
    found = re.search(r"(\d+)", name)
    return int(found.group(1)) if found else None


target_utilization = float(setting("TARGET_UTILIZATION"))
aspect_ratio = float(setting("ASPECT_RATIO"))
halo_um = float(setting("MACRO_HALO"))
sram_master = setting("SRAM_MASTER")
scan_map = dict(pair.split(":") for pair in setting("SCAN_MAP").split())
enable_port = setting("SCAN_ENABLE_PORT")
signal_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

print(f"checking {arguments.placed} against floorplan {arguments.floorplan}", flush=True)
floorplan_db, floorplan = load(arguments.floorplan)
db, block = load(arguments.placed)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def area_um2(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


# Check utilization at the floorplan stage
fp_core = floorplan.getCoreArea()
fp_core_area = (fp_core.xMax() - fp_core.xMin()) * (fp_core.yMax() - fp_core.yMin()) / dbu / dbu
fp_used = sum(area_um2(inst.getMaster()) for inst in floorplan.getInsts())
utilization = 100.0 * fp_used / fp_core_area
report("utilization", abs(utilization - target_utilization) <= 2.0,
       f"{utilization:.2f} % of the core at the floorplan stage, target {target_utilization:.0f} +/- 2 %")

placed_used = sum(area_um2(inst.getMaster()) for inst in block.getInsts())
core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin()) / dbu / dbu
print(f"     placed utilization {100.0 * placed_used / core_area:.2f} % (repair included)")

# Check the outline
die_width = (die.xMax() - die.xMin()) / dbu
die_height = (die.yMax() - die.yMin()) / dbu
ratio = die_width / die_height
report("outline", abs(ratio / aspect_ratio - 1.0) <= 0.01,
       f"die {die_width:.2f} x {die_height:.2f} um, ratio {ratio:.4f}, target {aspect_ratio:.4f} within 1 %")

# Check macro keep-outs
macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == sram_master]
report("macros", len(macros) == 8, f"{len(macros)} {sram_master}")
halo = int(round(halo_um * dbu))


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


rows = [corners(row.getBBox()) for row in block.getRows()]
cells = [corners(inst.getBBox()) for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.isPlaced()]
for inst in macros:
    box = inst.getBBox()
    keepout = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    inst_halo = inst.getHalo()
    has_halo = inst_halo is not None and min(corners(inst_halo)) >= halo
    row_hits = sum(1 for row in rows if overlap(row, keepout))
    cell_hits = sum(1 for cell in cells if overlap(cell, keepout))
    # Global placement leaves cells in the halo, which legalization moves out
    cells_fail = cell_hits > 0 and not arguments.global_placement
    note = " (globally placed: legalization moves these cells, not judged)" if cell_hits and not cells_fail else ""
    report(f"keep-out {inst.getName()}", has_halo and row_hits == 0 and not cells_fail,
           f"halo {'set' if has_halo else 'missing'}, {row_hits} rows and {cell_hits} cells inside {halo_um:g} um{note}")

# Check macro columns and orientation
# Lanes 0 to 3 stand in the west column and 4 to 7 in the east, north to south R0, R0, MX, MX.
column_x = sorted({inst.getBBox().xMin() for inst in macros})
report("macro columns", len(column_x) == 2, f"{len(column_x)} columns")
if len(column_x) == 2:
    for side, x, lanes in (("west", column_x[0], [0, 1, 2, 3]), ("east", column_x[1], [4, 5, 6, 7])):
        column = sorted((inst for inst in macros if inst.getBBox().xMin() == x),
                        key=lambda inst: -inst.getBBox().yMin())
        found = [(lane_of(inst.getName()), inst.getOrient()) for inst in column]
        expected = list(zip(lanes, ["R0", "R0", "MX", "MX"]))
        report(f"{side} column", found == expected, f"north to south {found}, expected {expected}")

# Check port edges
edges = [
    ("west", r"^(smp_|adc_clk$|adc_rst_n$)"),
    ("east", r"^rd_"),
    ("north", r"^(cfg_|scan_|core_clk$|core_rst_n$|reg_clk$|reg_rst_n$)"),
]
ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
misplaced = []
unassigned = []
for bterm in ports:
    name = bterm.getName()
    edge = next((side for side, pattern in edges if re.match(pattern, name)), None)
    if edge is None:
        unassigned.append(name)
        continue
    box = bterm.getBBox()
    on_edge = {
        "west": box.xMin() == die.xMin(),
        "east": box.xMax() == die.xMax(),
        "north": box.yMax() == die.yMax(),
    }[edge]
    if edge in ("west", "east"):
        middle = (box.yMin() + box.yMax()) / 2
        on_edge = on_edge and abs(middle - (die.yMin() + die.yMax()) / 2) < (die.yMax() - die.yMin()) / 6
    if not on_edge:
        misplaced.append(f"{name} (wants {edge})")
report("port edges", not misplaced and not unassigned and len(ports) > 0,
       f"{len(ports)} ports, misplaced {misplaced[:5]}, without an edge {unassigned[:5]}")

# Check core_clk over the centre channel
clock = block.findBTerm("core_clk")
if clock is not None and len(column_x) == 2:
    width = macros[0].getBBox().xMax() - macros[0].getBBox().xMin()
    x = (clock.getBBox().xMin() + clock.getBBox().xMax()) / 2
    report("core_clk", column_x[0] + width < x < column_x[1],
           f"at x = {x / dbu:.2f} um, centre channel {(column_x[0] + width) / dbu:.2f} to {column_x[1] / dbu:.2f} um")

# Check scan flops
flops = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName() in scan_map]
scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in scan_map.values()]
expected_flops = sum(1 for inst in floorplan.getInsts()
                     if inst.getMaster().getName() in scan_map.values())
report("scan flops", not flops and len(scan_flops) == expected_flops and len(scan_flops) > 0,
       f"{len(scan_flops)} scan flops (floorplan {expected_flops}), {len(flops)} plain flops")


def drives_from_enable(net):
    # Follow the repair buffers back to the port
    for _ in range(64):
        if net is None:
            return False
        if any(bterm.getName() == enable_port for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return False
        driver = drivers[0].getInst()
        name = driver.getMaster().getName()
        if not name.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            return False
        inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return False
        net = inputs[0].getNet()
    return False


enable_faults = [inst.getName() for inst in scan_flops if not drives_from_enable(inst.findITerm("SCE").getNet())]
report("scan enable", not enable_faults,
       f"{len(scan_flops) - len(enable_faults)} of {len(scan_flops)} SCE pins on {enable_port}")

# Check signal layers
min_layer = setting("MIN_ROUTING_LAYER")
max_layer = setting("MAX_ROUTING_LAYER")
report("routing layers", min_layer in signal_layers and max_layer in signal_layers,
       f"signal routing {min_layer} to {max_layer}")
pin_layers = set()
for bterm in ports:
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            pin_layers.add(box.getTechLayer().getName())
report("pin layers", pin_layers <= set(signal_layers), f"ports on {sorted(pin_layers)}")
wire_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            wire_layers.add(layer.getName())
report("signal wires", wire_layers <= set(signal_layers),
       f"signal wiring on {sorted(wire_layers) if wire_layers else 'no layer yet (unrouted)'}")
supply_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.getTechLayer() is not None:
                    supply_layers.add(box.getTechLayer().getName())
report("supply layers", "TopMetal2" not in supply_layers and "TopMetal1" in supply_layers,
       f"grid on {sorted(supply_layers)}")

if failures:
    print(f"check_floorplan: {len(failures)} checks failed: {', '.join(failures)}")
    sys.exit(1)
print("check_floorplan: all checks passed")
