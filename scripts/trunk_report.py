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
parser.add_argument("--access-um", type=float, default=3.0,
                    help="longest pin access segment, and its greatest distance from the pin")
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
    vias = {}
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
            vias[via.getName()] = vias.get(via.getName(), 0) + 1
            layer = decoder.getLayer()
            width = layer.getWidth()
        elif opcode == odb.dbWireDecoder.RECT:
            patches[decoder.getLayer().getName()] = patches.get(decoder.getLayer().getName(), 0) + 1
    return segments, vias, patches


def distance(point, box):
    dx = max(box.xMin() - point[0], 0, point[0] - box.xMax())
    dy = max(box.yMin() - point[1], 0, point[1] - box.yMax())
    return max(dx, dy)


# Measure each trunk net
# A segment of at most access-um that ends within access-um of one of the net's pins is pin
# access: the router reaches a cell pin on Metal1 through short stubs below the trunk layers
# and may taper the rule's width there. Access is listed apart and is no fault.
access_limit = int(round(arguments.access_um * dbu))
totals = {"wire": 0, "trunk": 0, "other": 0, "narrow": 0, "access": 0, "vias": 0}
patch_count = {}
by_layer = {}
rules = {}
faults = []
unrouted = 0
rows = []
for port, net in trunk:
    name = net.getName()
    rule = net.getNonDefaultRule()
    rule_name = rule.getName() if rule is not None else "none"
    if rule is not None:
        rules[rule_name] = rule
    wire = net.getWire()
    segments, vias, patches = decode(wire) if wire is not None else ([], {}, {})
    pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    wire_dbu = trunk_dbu = other_dbu = narrow_dbu = access_dbu = 0
    for layer_name, width, start, end in segments:
        length = abs(end[0] - start[0]) + abs(end[1] - start[1])
        wire_dbu += length
        required = 2 * tech.findLayer(layer_name).getWidth()
        on_trunk = layer_name in trunk_layers and width >= required
        near_pin = min((min(distance(start, box), distance(end, box)) for box in pins), default=None)
        key = (layer_name, width)
        by_layer.setdefault(key, [0, 0])
        if on_trunk:
            trunk_dbu += length
            by_layer[key][0] += length
        elif length <= access_limit and near_pin is not None and near_pin <= access_limit:
            access_dbu += length
            by_layer[key][1] += length
        else:
            by_layer[key][0] += length
            if layer_name not in trunk_layers:
                other_dbu += length
                faults.append(f"{name}: {um(length):.2f} um on {layer_name} at ({um(start[0]):.2f}, {um(start[1]):.2f})")
            else:
                narrow_dbu += length
                faults.append(f"{name}: {um(length):.2f} um on {layer_name} at width {um(width):.2f} "
                              f"at ({um(start[0]):.2f}, {um(start[1]):.2f})")
    via_count = sum(vias.values())
    status = []
    if wire_dbu == 0:
        unrouted += 1
        status.append("no wire")
        faults.append(f"{name}: no wire")
    if rule is None:
        status.append("no rule")
        faults.append(f"{name}: no non-default rule")
    if other_dbu or narrow_dbu:
        status.append("off rule")
    rows.append((port, name, rule_name, wire_dbu, trunk_dbu, other_dbu, narrow_dbu, access_dbu, via_count,
                 ", ".join(status) or "ok"))
    totals["wire"] += wire_dbu
    totals["trunk"] += trunk_dbu
    totals["other"] += other_dbu
    totals["narrow"] += narrow_dbu
    totals["access"] += access_dbu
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
say(f"{'clock':<9} {'net':<40} {'rule':<12} {'wire um':>9} {'on rule':>9} {'off layer':>9} "
    f"{'narrow':>8} {'access':>8} {'vias':>5}  status")
for port, name, rule_name, wire_dbu, trunk_dbu, other_dbu, narrow_dbu, access_dbu, via_count, status in rows:
    say(f"{port:<9} {name:<40} {rule_name:<12} {um(wire_dbu):9.1f} {um(trunk_dbu):9.1f} {um(other_dbu):9.1f} "
        f"{um(narrow_dbu):8.1f} {um(access_dbu):8.1f} {via_count:5d}  {status}")

# Report each layer and width
say()
say(f"{'layer':<8} {'width um':>8} {'wire um':>10} {'access um':>10}")
for (layer_name, width), (trunk_dbu, access_dbu) in sorted(by_layer.items()):
    say(f"{layer_name:<8} {um(width):8.2f} {um(trunk_dbu):10.1f} {um(access_dbu):10.1f}")

# Summarize
layers = " and ".join(sorted(trunk_layers))
summary = [
    ("trunk nets", f"{len(trunk)}"),
    ("total trunk wire", f"{um(totals['wire']):.1f} um"),
    (f"on {layers} at double width", f"{um(totals['trunk']):.1f} um"),
    ("on other layers, outside access", f"{um(totals['other']):.1f} um"),
    (f"on {layers} below double width", f"{um(totals['narrow']):.1f} um"),
    ("pin access, listed apart", f"{um(totals['access']):.1f} um"),
    ("vias", f"{totals['vias']}"),
    ("patches, not counted as wire",
     ", ".join(f"{count} on {name}" for name, count in sorted(patch_count.items())) or "none"),
    ("nets without a non-default rule", f"{sum(1 for row in rows if row[2] == 'none')}"),
    ("nets without wire", f"{unrouted}"),
]
say()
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
if not failures:
    say("PASS all trunk wire on the trunk layers at double width, every trunk net under a rule")
finish()
