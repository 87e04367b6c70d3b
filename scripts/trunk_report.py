# Clock trunk report

import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database", help="routed database (.odb)")
parser.add_argument("--expected", help="trunk net list written by global routing, to compare with")
parser.add_argument("--report", help="report file (default: trunk_report.txt in $REPORTS)")
parser.add_argument("--clocks", nargs="+", default=["core_clk", "adc_clk", "reg_clk"], help="clock ports")
parser.add_argument("--layers", nargs="+", default=["Metal4", "Metal5"], help="trunk layers")
parser.add_argument("--landing-um", type=float, default=2.0,
                    help="farthest a via-stack landing below the trunk layers may reach from its pin")
arguments = parser.parse_args()

report_path = arguments.report or os.path.join(os.environ.get("REPORTS", "build/reports"), "trunk_report.txt")
lines = []
failures = []


def say(text=""):
    print(text, flush=True)
    lines.append(text)


def fail(reason):
    say(f"FAIL {reason}")
    failures.append(reason)


def finish():
    os.makedirs(os.path.dirname(report_path) or ".", exist_ok=True)
    with open(report_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"report written to {report_path}")
    sys.exit(1 if failures else 0)


# Read the database
say(f"trunk report on {arguments.database}")
if not os.path.isfile(arguments.database):
    fail(f"input: {arguments.database} does not exist")
    finish()
db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    fail(f"input: {arguments.database} holds no block")
    finish()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
trunk_layers = set()
for name in arguments.layers:
    if tech.findLayer(name) is None:
        fail(f"input: no layer {name} in the technology")
        finish()
    trunk_layers.add(name)


def um(value):
    return value / dbu


# Walk the clock trees
# A trunk net's loads are all buffers, inverters or clock gates. Antenna diodes are no load,
# since antenna repair adds them to trunk nets after the trunk rule is assigned.
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|slgcp|lgcp)_")
DIODE = re.compile(r"^sg13g2_antenna")

trunk = []
seen = set()
diodes = 0
for port in arguments.clocks:
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        fail(f"input: no clock port {port} with a net")
        finish()
    queue = [bterm.getNet()]
    while queue:
        net = queue.pop(0)
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        leaf = any(b.getIoType() == "OUTPUT" for b in net.getBTerms() if b.getName() != port)
        following = []
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if DIODE.match(master):
                diodes += 1
            elif TREE_CELL.match(master):
                following += [out.getNet() for out in inst.getITerms()
                              if out.isOutputSignal() and out.getNet() is not None]
            else:
                leaf = True
        if not leaf:
            trunk.append((port, net))
        queue += following
say(f"trunk nets {len(trunk)} from {', '.join(arguments.clocks)} (antenna diodes on clock nets skipped: {diodes})")
if not trunk:
    fail("no trunk nets found")
    finish()

# Compare with the flow's list
if arguments.expected:
    if not os.path.isfile(arguments.expected):
        fail(f"input: {arguments.expected} does not exist")
        finish()
    with open(arguments.expected) as listing:
        expected = {line.strip() for line in listing if line.strip()}
    found = {net.getName() for _, net in trunk}
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    say(f"flow's list {arguments.expected}: {len(expected)} nets, "
        f"{len(missing)} not trunk here, {len(extra)} trunk here but not listed")
    for name in missing[:20]:
        say(f"  listed, not trunk: {name}")
    for name in extra[:20]:
        say(f"  trunk, not listed: {name}")
    if missing or extra:
        fail("trunk nets differ from the flow's list")


# Decode one net's wire into segments and vias
def decode(wire):
    segments = []
    vias = []
    patches = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    width = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            point = None
        elif opcode == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            if point is not None and (x, y) != point:
                segments.append((layer.getName(), width, point, (x, y)))
            point = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            vias.append((via.getBottomLayer().getName(), via.getTopLayer().getName(), point))
            layer = decoder.getLayer()
            width = layer.getWidth()
        elif opcode == odb.dbWireDecoder.RECT:
            patches[decoder.getLayer().getName()] = patches.get(decoder.getLayer().getName(), 0) + 1
    return segments, vias, patches


def distance(point, box):
    dx = max(box.xMin() - point[0], 0, point[0] - box.xMax())
    dy = max(box.yMin() - point[1], 0, point[1] - box.yMax())
    return max(dx, dy)


def length_of(segment):
    _, _, start, end = segment
    return abs(end[0] - start[0]) + abs(end[1] - start[1])


def on_segment(point, segment):
    _, _, start, end = segment
    return (min(start[0], end[0]) <= point[0] <= max(start[0], end[0]) and
            min(start[1], end[1]) <= point[1] <= max(start[1], end[1]))


# Collect each pin's shapes by layer
def pin_shapes(net):
    shapes = []
    for iterm in net.getITerms():
        name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        for layer, box in iterm.getGeometries():
            shapes.append((name, layer.getName(), box))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((f"port {bterm.getName()}", box.getTechLayer().getName(),
                               odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


# Group the wire below the trunk layers into pieces
# A piece is wire joined through wire and vias that stay below the trunk layers. It is a
# via-stack landing when it touches exactly one pin of the net, rises to a trunk layer
# through a via, and no point of it lies more than landing-um outside that pin's bounding
# box. Every other piece is off-layer trunk wire: an escape (one pin, reaches farther), a
# local connection (joins two or more pins, or never rises) or a jog (touches no pin).
def pieces(segments, vias, shapes):
    lower = [segment for segment in segments if segment[0] not in trunk_layers]
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def join(a, b):
        parent[find(a)] = find(b)

    nodes = set()
    for layer_name, _, start, end in lower:
        join((layer_name, start), (layer_name, end))
        nodes.update({(layer_name, start), (layer_name, end)})
    rising = []
    for bottom, top, point in vias:
        if top in trunk_layers:
            if bottom not in trunk_layers:
                rising.append((bottom, point))
                nodes.add((bottom, point))
            continue
        join((bottom, point), (top, point))
        nodes.update({(bottom, point), (top, point)})
    for segment in lower:
        for layer_name, point in nodes:
            if layer_name == segment[0] and on_segment(point, segment):
                join((layer_name, point), (segment[0], segment[2]))

    found = {}
    for segment in lower:
        root = find((segment[0], segment[2]))
        found.setdefault(root, {"segments": [], "pins": set(), "rises": False})
        found[root]["segments"].append(segment)
    for bottom, point in rising:
        root = find((bottom, point))
        if root in found:
            found[root]["rises"] = True
    for layer_name, point in nodes:
        root = find((layer_name, point))
        if root not in found:
            continue
        for pin, pin_layer, box in shapes:
            if pin_layer == layer_name and distance(point, box) == 0:
                found[root]["pins"].add(pin)

    result = []
    for piece in found.values():
        points = [point for segment in piece["segments"] for point in (segment[2], segment[3])]
        nearest = min(((distance(point, box), pin) for pin, _, box in shapes for point in points),
                      default=(None, "-"))
        reach = None
        if len(piece["pins"]) == 1:
            pin = next(iter(piece["pins"]))
            boxes = [box for name, _, box in shapes if name == pin]
            bounds = odb.Rect(min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
                              max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))
            reach = max(distance(point, bounds) for point in points)
        if not piece["pins"]:
            kind = "jog"
        elif len(piece["pins"]) > 1 or not piece["rises"]:
            kind = "local"
        elif reach <= landing_limit:
            kind = "landing"
        else:
            kind = "escape"
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        result.append({
            "kind": kind,
            "length": sum(length_of(segment) for segment in piece["segments"]),
            "layers": sorted({segment[0] for segment in piece["segments"]}),
            "box": (min(xs), min(ys), max(xs), max(ys)),
            "reach": reach,
            "nearest": nearest,
            "pins": sorted(piece["pins"]),
            "segments": piece["segments"],
        })
    return result


# Measure each trunk net
landing_limit = int(round(arguments.landing_um * dbu))
MISSES = ("escape", "local", "jog")
totals = {"wire": 0, "trunk": 0, "narrow": 0, "landing": 0, "vias": 0, "landings": 0}
totals.update({kind: 0 for kind in MISSES})
miss_counts = {kind: 0 for kind in MISSES}
miss_nets = {kind: set() for kind in MISSES}
patch_count = {}
by_layer = {}
rules = {}
faults = []
misses = []
unrouted = 0
rows = []
for port, net in trunk:
    name = net.getName()
    rule = net.getNonDefaultRule()
    rule_name = rule.getName() if rule is not None else "none"
    if rule is not None:
        rules[rule_name] = rule
    wire = net.getWire()
    segments, vias, patches = decode(wire) if wire is not None else ([], [], {})
    measure = {"wire": 0, "trunk": 0, "narrow": 0, "landing": 0}
    measure.update({kind: 0 for kind in MISSES})
    for segment in segments:
        layer_name, width, start, end = segment
        length = length_of(segment)
        measure["wire"] += length
        key = (layer_name, width)
        by_layer.setdefault(key, [0, 0])
        if layer_name not in trunk_layers:
            continue
        by_layer[key][0] += length
        if width >= 2 * tech.findLayer(layer_name).getWidth():
            measure["trunk"] += length
        else:
            measure["narrow"] += length
            faults.append(f"{name}: {um(length):.2f} um on {layer_name} at width {um(width):.2f} "
                          f"at ({um(start[0]):.2f}, {um(start[1]):.2f})")
    for piece in pieces(segments, vias, pin_shapes(net)):
        measure[piece["kind"]] += piece["length"]
        for segment in piece["segments"]:
            by_layer[segment[:2]][0 if piece["kind"] in MISSES else 1] += length_of(segment)
        if piece["kind"] == "landing":
            totals["landings"] += 1
            continue
        miss_counts[piece["kind"]] += 1
        miss_nets[piece["kind"]].add(name)
        misses.append((name, piece))
    via_count = len(vias)
    status = []
    if measure["wire"] == 0:
        unrouted += 1
        status.append("no wire")
        faults.append(f"{name}: no wire")
    if rule is None:
        status.append("no rule")
        faults.append(f"{name}: no non-default rule")
    if measure["narrow"] or any(measure[kind] for kind in MISSES):
        status.append("off rule")
    rows.append((port, name, rule_name, measure, via_count, ", ".join(status) or "ok"))
    for key in measure:
        totals[key] += measure[key]
    totals["vias"] += via_count
    for layer_name, count in patches.items():
        patch_count[layer_name] = patch_count.get(layer_name, 0) + count

# Report the rules
say()
for rule_name, rule in sorted(rules.items()):
    widths = []
    for layer in tech.getLayers():
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is None:
            continue
        widths.append(f"{layer_rule.getLayer().getName()} width {um(layer_rule.getWidth()):.2f} "
                      f"spacing {um(layer_rule.getSpacing()):.2f}")
    say(f"rule {rule_name}: {', '.join(widths) or 'no layer rules'}")

# Report each net
say()
say(f"{'clock':<9} {'net':<40} {'rule':<12} {'wire um':>9} {'on rule':>9} {'landing':>8} {'escape':>8} "
    f"{'local':>7} {'jog':>7} {'narrow':>7} {'vias':>5}  status")
for port, name, rule_name, measure, via_count, status in rows:
    say(f"{port:<9} {name:<40} {rule_name:<12} {um(measure['wire']):9.1f} {um(measure['trunk']):9.1f} "
        f"{um(measure['landing']):8.1f} {um(measure['escape']):8.1f} {um(measure['local']):7.1f} "
        f"{um(measure['jog']):7.1f} {um(measure['narrow']):7.1f} {via_count:5d}  {status}")

# Report each layer and width
say()
say(f"{'layer':<8} {'width um':>8} {'wire um':>10} {'landing um':>10}")
for (layer_name, width), (other_dbu, landing_dbu) in sorted(by_layer.items()):
    say(f"{layer_name:<8} {um(width):8.2f} {um(other_dbu):10.1f} {um(landing_dbu):10.1f}")

# List the off-layer pieces
# Each piece is given with its length, layers, extent, and the pin it reaches from or the
# nearest pin of the net.
say()
say(f"off-layer pieces, longest first ({len(misses)})")
for name, piece in sorted(misses, key=lambda item: -item[1]["length"]):
    x0, y0, x1, y1 = piece["box"]
    where = f"({um(x0):.2f}, {um(y0):.2f}) to ({um(x1):.2f}, {um(y1):.2f})"
    if piece["kind"] == "jog":
        detail = f"nearest pin {piece['nearest'][1]} at {um(piece['nearest'][0]):.2f} um"
    elif piece["kind"] == "local":
        detail = f"joins {', '.join(piece['pins'])}"
    else:
        detail = f"reaches {um(piece['reach']):.2f} um from {', '.join(piece['pins'])}"
    say(f"  {name}: {piece['kind']} {um(piece['length']):.2f} um on {' and '.join(piece['layers'])} "
        f"{where}, {detail}")

# Summarize
layers = " and ".join(sorted(trunk_layers))
off_nets = set().union(*miss_nets.values())
summary = [
    ("trunk nets", f"{len(trunk)}"),
    ("total trunk wire", f"{um(totals['wire']):.1f} um"),
    (f"on {layers} at double width", f"{um(totals['trunk']):.1f} um"),
    ("via-stack landings, not a fault", f"{um(totals['landing']):.1f} um in {totals['landings']} pieces"),
    ("off layer, pin escapes", f"{um(totals['escape']):.1f} um in {miss_counts['escape']} pieces, "
                               f"{len(miss_nets['escape'])} nets"),
    ("off layer, local connections", f"{um(totals['local']):.1f} um in {miss_counts['local']} pieces, "
                                     f"{len(miss_nets['local'])} nets"),
    ("off layer, jogs away from pins", f"{um(totals['jog']):.1f} um in {miss_counts['jog']} pieces, "
                                       f"{len(miss_nets['jog'])} nets"),
    ("off layer in all", f"{um(totals['escape'] + totals['local'] + totals['jog']):.1f} um in "
                         f"{len(off_nets)} nets"),
    (f"on {layers} below double width", f"{um(totals['narrow']):.1f} um"),
    ("vias", f"{totals['vias']}"),
    ("patches, not counted as wire",
     ", ".join(f"{count} on {name}" for name, count in sorted(patch_count.items())) or "none"),
    ("nets without a non-default rule", f"{sum(1 for row in rows if row[2] == 'none')}"),
    ("nets without wire", f"{unrouted}"),
]
say()
say(f"A via-stack landing is wire below {layers} that touches exactly one pin of the net, rises to "
    f"{layers} through a via, and lies within {arguments.landing_um:g} um of that pin's bounding box. "
    f"It is counted apart and is no fault. All other wire below {layers} is off-layer trunk wire.")
for label, value in summary:
    say(f"{label:<40} {value}")

# Judge
say()
if unrouted == len(trunk):
    fail("not routed: no trunk net has wire")
for fault in faults[:50]:
    say(f"  {fault}")
if len(faults) > 50:
    say(f"  ... {len(faults) - 50} more")
if faults:
    fail(f"{len(faults)} trunk faults")
if off_nets:
    fail(f"{um(totals['escape'] + totals['local'] + totals['jog']):.1f} um of trunk wire off {layers} "
         f"in {len(off_nets)} nets, {sum(miss_counts.values())} pieces listed above")
if not failures:
    say("PASS all trunk wire on the trunk layers at double width apart from via-stack landings, "
        "every trunk net under a rule")
finish()
