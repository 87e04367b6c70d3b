# DEF to GDS stream

import os
import re
import sys
import tempfile
import time

import pya

required = ("def_file", "gds_file", "lef_files", "cell_gds")
missing = [name for name in required if name not in globals()]
if missing:
    print(f"ERROR: give -rd {' -rd '.join(name + '=...' for name in missing)}")
    sys.exit(1)

top_name = globals().get("top", "cir")
platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
tech_path = globals().get("tech_file", os.path.join(platform, "sg13g2.lyt"))
started = time.time()
faults = []


def fail(message):
    print(f"ERROR: {message}")
    faults.append(message)


def read_logged(layout, path, options=None):
    """Read a file with KLayout's output captured, and return what it printed."""
    sys.stdout.flush()
    sys.stderr.flush()
    saved = [os.dup(1), os.dup(2)]
    with tempfile.TemporaryFile(mode="w+b") as capture:
        os.dup2(capture.fileno(), 1)
        os.dup2(capture.fileno(), 2)
        try:
            if options is None:
                layout.read(path)
            else:
                layout.read(path, options)
        finally:
            sys.stdout.flush()
            sys.stderr.flush()
            os.dup2(saved[0], 1)
            os.dup2(saved[1], 2)
            for descriptor in saved:
                os.close(descriptor)
        capture.seek(0)
        text = capture.read().decode(errors="replace")
    return [line for line in text.splitlines() if line.strip()]


# Check the inputs
lef_list = [os.path.abspath(path) for path in lef_files.split()]
gds_list = [os.path.abspath(path) for path in cell_gds.split()]
for path in [def_file, tech_path] + lef_list + gds_list:
    if not os.path.isfile(path):
        fail(f"missing input {path}")
if faults:
    sys.exit(1)

# Take the reader options from the platform's technology
# A .lyt names its LEF and map files relative to the DEF's folder, and read-lef-with-def pulls
# in every LEF lying next to the DEF, so all paths are given absolute and that search is off.
technology = pya.Technology()
technology.load(tech_path)
options = technology.load_layout_options
config = options.lefdef_config
map_path = config.map_file
if not os.path.isabs(map_path):
    map_path = os.path.join(os.path.dirname(os.path.abspath(tech_path)), map_path)
if not os.path.isfile(map_path):
    fail(f"missing layer map {map_path}")
    sys.exit(1)
config.map_file = map_path
config.lef_files = lef_list
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
options.lefdef_config = config
print(f"technology {tech_path}")
print(f"layer map {map_path}")
for path in lef_list:
    print(f"LEF {path}")

# Collect the via and master names that the LEF and DEF define
via_names = set()
for path in lef_list:
    via_names.update(re.findall(r"^\s*VIA\s+(\S+)", open(path).read(), re.I | re.M))
definition = open(def_file).read()


def section(name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", definition, re.S | re.M)
    return match.group(1) if match else ""


def_vias = section("VIAS")
via_names.update(re.findall(r"^\s*-\s+(\S+)", def_vias, re.M))
masters = {}
for master in re.findall(r"^\s*-\s+\S+\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)", section("COMPONENTS"),
                         re.S | re.M):
    masters[master] = masters.get(master, 0) + 1

# Count the via placements in the routing
# Any word after a point that is no routing keyword names a via, so a via whose LEF is
# missing is still counted.
ROUTING_WORDS = {"(", "NEW", "+", ";", "RECT", "VIRTUAL", "MASK"}
expected_vias = {}
for name in ("SPECIALNETS", "NETS"):
    text = section(name)
    if re.search(r"\bDO\s+\d+\s+BY\b", text):
        fail(f"{name} holds via arrays (DO .. BY), which the via count does not cover")
    for token in re.findall(r"\)\s+(?:MASK\s+\d+\s+)?(\S+)", text):
        if token not in ROUTING_WORDS:
            expected_vias[token] = expected_vias.get(token, 0) + 1
for name in sorted(set(expected_vias) - via_names):
    fail(f"via {name} is defined neither in the DEF nor in the LEF files")
expected_fill = len(re.findall(r"\b(?:RECT|POLYGON)\b", section("FILLS")))
pin_names = set(re.findall(r"^\s*-\s+(\S+)\s+\+\s+NET", section("PINS"), re.M))
print(f"DEF {def_file}: {sum(masters.values())} placed instances of {len(masters)} masters, "
      f"{sum(expected_vias.values())} vias of {len(expected_vias)} kinds, {expected_fill} fill shapes, "
      f"{len(pin_names)} pins")

# Read the DEF
layout = pya.Layout()
# Accept only the note on blockages, which are no mask data and have no layer in the map
for line in read_logged(layout, def_file, options):
    print(line)
    if "No mapping for purpose 'BLOCKAGE'" not in line:
        fail(f"DEF reader: {line}")
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {def_file}")
    sys.exit(1)
print(f"read the DEF in {time.time() - started:.0f} s")

# Check every via against the DEF
via_cells = {cell.cell_index(): cell for cell in layout.each_cell() if cell.name.startswith("VIA_")}
placed_vias = {}
for instance in top.each_inst():
    cell = via_cells.get(instance.cell_index)
    if cell is not None:
        name = cell.name[len("VIA_"):]
        placed_vias[name] = placed_vias.get(name, 0) + instance.size()
for name, count in sorted(expected_vias.items()):
    if placed_vias.get(name, 0) != count:
        fail(f"via {name}: {count} in the DEF, {placed_vias.get(name, 0)} in the layout")
for cell in via_cells.values():
    if cell.is_empty() or cell.bbox().empty():
        fail(f"via cell {cell.name} has no shapes")
print(f"{sum(placed_vias.values())} vias placed in {len(placed_vias)} kinds")

# Move the DEF's fill into the top cell, where the reader's own fill cell would not be taken
# for the database's
for cell in list(layout.each_cell()):
    if cell.name.endswith("_DEF_FILL"):
        for instance in list(top.each_inst()):
            if instance.cell_index == cell.cell_index():
                instance.flatten()
        if cell.parent_cells() == 0:
            layout.delete_cell(cell.cell_index())
fill_layers = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == 22]
placed_fill = sum(top.shapes(index).size() for index in fill_layers)
if placed_fill != expected_fill:
    fail(f"fill: {expected_fill} shapes in the DEF, {placed_fill} in the layout")
print(f"{placed_fill} fill shapes on {len(fill_layers)} layers")

# Empty the LEF abstracts, keeping the via cells
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cell layouts
library_cells = set()
library_empty = set()
for path in gds_list:
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())
    library_empty.update(cell.name for cell in library.each_cell() if cell.is_empty())
    for line in read_logged(layout, path):
        print(line)
        fail(f"GDS reader ({os.path.basename(path)}): {line}")
    print(f"merged {path}")
for master in sorted(masters):
    if master not in library_cells:
        fail(f"no GDS cell for master {master} ({masters[master]} instances)")

# Copy the top cell's tree alone
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)
for cell in stream.each_cell():
    if cell.is_empty() and cell.name not in library_empty:
        fail(f"cell {cell.name} is empty in the stream")
    if cell.cell_index() != stream_top.cell_index() and cell.parent_cells() == 0:
        fail(f"orphan cell {cell.name}")
if len(stream.top_cells()) != 1:
    fail(f"{len(stream.top_cells())} top cells in the stream")

# Check a label for every pin
labels = set()
for index in stream.layer_indexes():
    for shape in stream_top.shapes(index).each(pya.Shapes.STexts):
        labels.add(shape.text_string)
for name in sorted(pin_names - labels):
    fail(f"pin {name} has no label")

# Count the placed instances by master
placed = {}
for instance in stream_top.each_inst():
    name = stream.cell(instance.cell_index).name
    if not name.startswith("VIA_"):
        placed[name] = placed.get(name, 0) + instance.size()
for master, count in sorted(masters.items()):
    if placed.get(master, 0) != count:
        fail(f"master {master}: {count} placed in the DEF, {placed.get(master, 0)} in the stream")

if faults:
    print(f"ERROR: {len(faults)} faults, {gds_file} not written")
    sys.exit(1)

# Write the stream
stream.write(gds_file)
print(f"wrote {gds_file}: {len(stream.top_cells())} top cell {top_name}, {stream.cells()} cells, "
      f"{sum(placed.values())} instances, {sum(placed_vias.values())} vias, {time.time() - started:.0f} s")
