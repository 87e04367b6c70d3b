# Scan chain stitching

import os
import re
import sys

import odb

build = os.environ["BUILD"]
source = sys.argv[1] if len(sys.argv) > 1 else f"{build}/3_1_global.odb"
target = sys.argv[2] if len(sys.argv) > 2 else f"{build}/3_2_stitch.odb"
scan_masters = {pair.split(":")[1] for pair in os.environ["SCAN_MAP"].split()}
chain_count = int(os.environ.get("SCAN_CHAINS", "8"))
length_spread = 0.05
lockup_master_name = "sg13g2_dllrq_1"
tie_high_master_name = "sg13g2_tiehi"
sync_sources = ["rtl/cir_sync.sv", "rtl/cir_reset_sync.sv"]


def fail(message):
    print(f"ERROR: {message}", flush=True)
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    fail(f"{source} holds no block")
print(f"read {source}", flush=True)

# Find the scan flops
flops = [inst for inst in block.getInsts() if inst.getMaster().getName() in scan_masters]
if not flops:
    fail(f"no scan flops ({', '.join(sorted(scan_masters))})")
print(f"scan flops: {len(flops)}", flush=True)


# Trace a clock net back through buffers and clock gates to its port
def is_clock_gate(master):
    return master.findMTerm("GCLK") is not None and master.findMTerm("CLK") is not None


def is_buffer(master):
    return re.match(r"sg13g2_(buf|dlygate)", master.getName()) is not None


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == "INPUT" and iterm.getSigType() == "SIGNAL"]


clock_roots = {}


def clock_root(net):
    seen = []
    while net is not None:
        if net.getName() in clock_roots:
            root = clock_roots[net.getName()]
            break
        seen.append(net.getName())
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        if len(ports) + len(drivers) != 1:
            root = None
            break
        if ports:
            root = ports[0].getName()
            break
        inst = drivers[0].getInst()
        master = inst.getMaster()
        if is_clock_gate(master):
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(master) and len(signal_inputs(inst)) == 1:
            net = signal_inputs(inst)[0].getNet()
        else:
            root = None
            break
    else:
        root = None
    for name in seen:
        clock_roots[name] = root
    return root


domain_of = {}
unknown = []
for inst in flops:
    clock_net = inst.findITerm("CLK").getNet()
    root = clock_root(clock_net) if clock_net is not None else None
    if root is None:
        unknown.append(inst.getName())
    domain_of[inst.getName()] = root
if unknown:
    fail(f"{len(unknown)} flops of unknown clock domain, e.g. {unknown[:5]}")

domains = {}
for inst in flops:
    domains.setdefault(domain_of[inst.getName()], []).append(inst)
for name, members in sorted(domains.items(), key=lambda item: -len(item[1])):
    print(f"domain {name}: {len(members)} flops", flush=True)


# Read the synchronizers' first-stage registers and instance names from the RTL
# The first stage is the register whose every assignment takes an input or a constant.
def sync_first_stages():
    registers = set()
    instances = set()
    module_names = []
    for path in sync_sources:
        text = open(path).read()
        module_names += re.findall(r"^\s*module\s+(\w+)", text, re.M)
        sources = {}
        for left, right in re.findall(r"(\w+)\s*<=\s*([^;]+);", text):
            sources.setdefault(left, set()).add(right.strip())
        for left, rights in sources.items():
            if not any(right in sources for right in rights):
                registers.add(left)
    if not registers:
        fail(f"no synchronizer first stage found in {', '.join(sync_sources)}")
    pattern = re.compile(r"\b(" + "|".join(module_names) + r")\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", re.S)
    for path in sorted(os.listdir("rtl")):
        if path.endswith(".sv"):
            instances.update(name for _, name in pattern.findall(open(f"rtl/{path}").read()))
    return registers, instances


stage_registers, sync_instances = sync_first_stages()


def is_first_stage(name):
    levels = name.replace("\\", "").split(".")
    return (len(levels) >= 2 and levels[-2] in sync_instances
            and re.match(r"(" + "|".join(stage_registers) + r")(\$|\[|$)", levels[-1]) is not None)


first_stages = {inst.getName() for inst in flops if is_first_stage(inst.getName())}
print(f"synchronizer first stages: {len(first_stages)} "
      f"(registers {', '.join(sorted(stage_registers))} in {len(sync_instances)} instance names)", flush=True)
if not first_stages:
    fail("no synchronizer first stage among the scan flops")

# Find the scan ports
scan_in = [block.findBTerm(f"scan_in[{index}]") for index in range(chain_count)]
scan_out = [block.findBTerm(f"scan_out[{index}]") for index in range(chain_count)]
if None in scan_in or None in scan_out:
    fail(f"missing scan ports for {chain_count} chains")


def port_location(bterm):
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    fail(f"port {bterm.getName()} is not placed")


def location(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


unplaced = [inst.getName() for inst in flops if not inst.isPlaced()]
if unplaced:
    fail(f"{len(unplaced)} scan flops are not placed, e.g. {unplaced[:3]}")

# Set the chain lengths
total = len(flops)
lengths = [total // chain_count + (1 if index < total % chain_count else 0) for index in range(chain_count)]
main_domain = max(domains, key=lambda name: len(domains[name]))
print(f"chain lengths: {lengths[-1]} to {lengths[0]} flops; main domain {main_domain}", flush=True)

# Cut the other domains into chain heads
# Each chain holds at most one head, so that it changes domain at most once. A domain
# larger than a chain fills whole chains, cut by x, and its rest becomes one head.
heads = []
for name in sorted(domains, key=lambda name: -len(domains[name])):
    if name == main_domain:
        continue
    members = sorted(domains[name], key=lambda inst: location(inst))
    while members:
        size = min(len(members), lengths[0])
        heads.append((name, members[:size]))
        members = members[size:]
if len(heads) > chain_count:
    fail(f"{len(heads)} head segments for {chain_count} chains")

# Give each head the chain whose column holds its centroid
# Columns are first cut at equal flop counts by x, and then again with each chain's
# share of main-domain flops, left to right.
main_flops = sorted(domains[main_domain], key=lambda inst: location(inst)[0])
step = len(main_flops) / chain_count
column_edges = [location(main_flops[min(int(step * index), len(main_flops) - 1)])[0]
                for index in range(1, chain_count)]
head_of_chain = [None] * chain_count
for name, members in sorted(heads, key=lambda head: -len(head[1])):
    centre = sum(location(inst)[0] for inst in members) / len(members)
    column = sum(1 for edge in column_edges if centre > edge)
    free = [index for index in range(chain_count) if head_of_chain[index] is None]
    if len(members) == lengths[0] and len(members) != lengths[-1]:
        free = [index for index in free if lengths[index] == lengths[0]] or free
    chosen = min(free, key=lambda index: (abs(index - column), index))
    if len(members) > lengths[chosen]:
        fail(f"head of {len(members)} {name} flops exceeds chain {chosen} of {lengths[chosen]}")
    head_of_chain[chosen] = (name, members)

columns = []
start = 0
for index in range(chain_count):
    share = lengths[index] - (len(head_of_chain[index][1]) if head_of_chain[index] else 0)
    columns.append(main_flops[start:start + share])
    start += share
if start != len(main_flops):
    fail(f"column shares cover {start} of {len(main_flops)} main-domain flops")


# Order flops by nearest neighbour from a start point
def nearest_order(members, start_point):
    left = list(members)
    order = []
    point = start_point
    while left:
        best = min(range(len(left)),
                   key=lambda index: abs(location(left[index])[0] - point[0]) + abs(location(left[index])[1] - point[1]))
        inst = left.pop(best)
        order.append(inst)
        point = location(inst)
    return order


# Shorten a path by reversing sections (2-opt), its start fixed and its end fixed if given
def improve_order(order, start_point, end_point=None):
    points = [start_point] + [location(inst) for inst in order] + ([end_point] if end_point else [])
    items = [None] + list(order) + ([None] if end_point else [])
    last = len(points) - 1

    def distance(a, b):
        return abs(points[a][0] - points[b][0]) + abs(points[a][1] - points[b][1])

    for _ in range(50):
        improved = False
        for i in range(last - 1):
            j = i + 2
            while j <= last:
                if end_point is not None and j == last:
                    break
                after = distance(i, j) - distance(i, i + 1)
                if j < last:
                    after += distance(i + 1, j + 1) - distance(j, j + 1)
                if after < 0:
                    points[i + 1:j + 1] = points[i + 1:j + 1][::-1]
                    items[i + 1:j + 1] = items[i + 1:j + 1][::-1]
                    improved = True
                j += 1
        if not improved:
            break
    return [item for item in items if item is not None]


# Order each chain from scan_in to scan_out, a head first
chains = []
for index in range(chain_count):
    order = []
    start_point = port_location(scan_in[index])
    if head_of_chain[index]:
        name, members = head_of_chain[index]
        order = improve_order(nearest_order(members, start_point), start_point)
        # End the head off a synchronizer's first stage, which must feed nothing but its
        # second stage, since the lockup latch of the domain change follows the head's last flop
        position = len(order) - 1
        while position > 0 and order[position].getName() in first_stages:
            position -= 1
        if order[position].getName() in first_stages:
            fail(f"head of chain {index} holds only synchronizer first stages")
        if position != len(order) - 1:
            moved = order.pop(position)
            order.append(moved)
            print(f"chain {index}: moved {moved.getName()} to the end of the {name} head", flush=True)
        start_point = location(order[-1])
    body = improve_order(nearest_order(columns[index], start_point), start_point, port_location(scan_out[index]))
    chains.append(order + body)
    print(f"chain {index}: ordered {len(order) + len(body)} flops", flush=True)

# End every chain on a flop with a reset, off a synchronizer's first stage
# scan_out shows the last flop in func, so that flop must be cleared by a reset for the
# output to be known after reset. A flop without a reset has its RESET_B tied high.
def has_reset(inst):
    iterm = inst.findITerm("RESET_B")
    if iterm is None or iterm.getNet() is None:
        return False
    for other in iterm.getNet().getITerms():
        if other.isOutputSignal() and other.getInst().getMaster().getName().startswith("sg13g2_tie"):
            return False
    return True


for index, order in enumerate(chains):
    position = len(order) - 1
    while position > 0 and (order[position].getName() in first_stages or not has_reset(order[position])):
        position -= 1
    if position == 0:
        fail(f"chain {index} holds no flop with a reset outside the synchronizer first stages")
    if position != len(order) - 1:
        moved = order.pop(position)
        order.append(moved)
        print(f"chain {index}: moved {moved.getName()} to the end, a flop with a reset", flush=True)

# Check the plan
sizes = [len(order) for order in chains]
if sum(sizes) != total or len({inst.getName() for order in chains for inst in order}) != total:
    fail("the chains do not hold every scan flop exactly once")
spread = (max(sizes) - min(sizes)) / min(sizes)
if spread > length_spread:
    fail(f"chain lengths {min(sizes)} to {max(sizes)} spread {100 * spread:.1f} %")
for index, order in enumerate(chains):
    changes = sum(1 for a, b in zip(order, order[1:]) if domain_of[a.getName()] != domain_of[b.getName()])
    if changes > 1:
        fail(f"chain {index} changes clock domain {changes} times")

# Place a new cell on the nearest row, on the site grid
rows = list(block.getRows())


def place_near(inst, point):
    width = inst.getMaster().getWidth()
    best = None
    for row in rows:
        box = row.getBBox()
        if box.xMax() - box.xMin() < width:
            continue
        x = min(max(point[0] - width // 2, box.xMin()), box.xMax() - width)
        site = row.getSite().getWidth()
        x = box.xMin() + (x - box.xMin()) // site * site
        distance = abs(x + width // 2 - point[0]) + abs(box.yMin() - point[1])
        if best is None or distance < best[0]:
            best = (distance, x, box.yMin(), row.getOrient())
    if best is None:
        fail("no row for a new cell")
    inst.setOrient(best[3])
    inst.setLocation(best[1], best[2])
    inst.setPlacementStatus("PLACED")


def output_net(inst):
    iterm = inst.findITerm("Q")
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_scan_q")
        iterm.connect(net)
    return net


def input_net(bterm):
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, bterm.getName())
        bterm.connect(net)
    return net


lockup_master = db.findMaster(lockup_master_name)
tie_high_master = db.findMaster(tie_high_master_name)
if lockup_master is None or tie_high_master is None:
    fail(f"no {lockup_master_name} or {tie_high_master_name} in the libraries")

# Stitch each chain from scan_in to scan_out
released = set()
lockups = []
for index, order in enumerate(chains):
    previous_net = input_net(scan_in[index])
    previous = None
    for inst in order:
        if previous is not None and domain_of[previous.getName()] != domain_of[inst.getName()]:
            # Hold the launching flop's data through the low phase of its own clock, so that a
            # later edge in the capturing domain still takes the old bit
            name = f"scan_lockup_{index}"
            latch = odb.dbInst_create(block, lockup_master, name)
            tie = odb.dbInst_create(block, tie_high_master, f"{name}_tie")
            tie_net = odb.dbNet_create(block, f"{name}_reset_n")
            latch_net = odb.dbNet_create(block, f"{name}_q")
            latch.findITerm("D").connect(previous_net)
            latch.findITerm("GATE_N").connect(previous.findITerm("CLK").getNet())
            tie.findITerm("L_HI").connect(tie_net)
            latch.findITerm("RESET_B").connect(tie_net)
            latch.findITerm("Q").connect(latch_net)
            place_near(latch, location(inst))
            place_near(tie, location(latch))
            lockups.append((index, name, domain_of[previous.getName()], domain_of[inst.getName()]))
            previous_net = latch_net
        scan_data = inst.findITerm("SCD")
        old_net = scan_data.getNet()
        if old_net is not None:
            scan_data.disconnect()
            released.add(old_net.getName())
        scan_data.connect(previous_net)
        previous_net = output_net(inst)
        previous = inst
    old_net = scan_out[index].getNet()
    scan_out[index].disconnect()
    if old_net is not None:
        released.add(old_net.getName())
    scan_out[index].connect(previous_net)
    print(f"chain {index}: stitched {len(order)} flops", flush=True)


# Remove ties and buffers left without a load, and their nets
def has_load(net):
    return (any(iterm.getIoType() == "INPUT" for iterm in net.getITerms())
            or any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms()))


removed = {}
pending = sorted(released)
while pending:
    net = block.findNet(pending.pop())
    if net is None or has_load(net) or net.getBTerms():
        continue
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
    for inst in drivers:
        master = inst.getMaster()
        if not (master.getName().startswith("sg13g2_tie") or is_buffer(master)):
            continue
        outputs = [iterm.getNet() for iterm in inst.getITerms()
                   if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None]
        if any(has_load(other) for other in outputs):
            continue
        inputs = [iterm.getNet() for iterm in signal_inputs(inst) if iterm.getNet() is not None]
        removed[master.getName()] = removed.get(master.getName(), 0) + 1
        odb.dbInst_destroy(inst)
        for other in outputs:
            if other.getName() != net.getName() and not other.getITerms():
                odb.dbNet_destroy(other)
        pending += [other.getName() for other in inputs]
    if not net.getITerms() and not net.getBTerms():
        odb.dbNet_destroy(net)
for master, count in sorted(removed.items()):
    print(f"removed {count} {master} left without a load", flush=True)


# Summarize
def hop(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


units = block.getDbUnitsPerMicron()
summary = []
for index, order in enumerate(chains):
    points = [port_location(scan_in[index])] + [location(inst) for inst in order] + [port_location(scan_out[index])]
    wire = sum(hop(a, b) for a, b in zip(points, points[1:])) / units
    runs = []
    for inst in order:
        domain = domain_of[inst.getName()]
        if runs and runs[-1][0] == domain:
            runs[-1][1] += 1
        else:
            runs.append([domain, 1])
    arrangement = " > lockup > ".join(f"{domain} {count}" for domain, count in runs)
    summary.append(f"chain {index}: {len(order)} flops, {arrangement}, "
                   f"{wire / 1000:.1f} mm hop length, last {order[-1].getName()}")
summary.append(f"lengths {min(sizes)} to {max(sizes)} (spread {100 * spread:.2f} %), "
               f"{len(lockups)} lockup latches")
for line in summary:
    print(line, flush=True)
reports = os.environ.get("REPORTS")
if reports:
    os.makedirs(reports, exist_ok=True)
    with open(f"{reports}/3_2_stitch.txt", "w") as report:
        report.write("\n".join(summary) + "\n")

odb.write_db(db, target)
print(f"wrote {target}", flush=True)
