# Scan chain stitching by placement, run after global placement
# Run as: openroad -python -exit flow/scan_stitch.py IN.odb OUT.odb [CHAINS.json]

import json
import math
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

CHAIN_COUNT = 16
LOCKUP_MASTER = "DLLx1_ASAP7_75t_L"
SYNCHRONIZER = "reset_sync"

SCAN_FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_\w+$")
REGISTER = re.compile(r"^(DFF|ASYNC_DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
TIE = re.compile(r"^TIE(HI|LO)")

input_path, output_path = sys.argv[1:3]
chain_list_path = sys.argv[3] if len(sys.argv) > 3 else re.sub(r"\.odb$", "", output_path) + "_chains.json"
tech = Tech()
design = Design(tech)
design.readDb(input_path)
block = design.getBlock()
database = tech.getDB()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    print(f"scan_stitch: {message}", file=sys.stderr)
    sys.exit(1)


def driver_of(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def single_input(inst):
    inputs = [term for term in inst.getITerms() if term.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


def port_location(port):
    pins = list(port.getBPins())
    if not pins or pins[0].getPlacementStatus() == "NONE":
        return None
    box = pins[0].getBBox()
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# Ports
scan_enable_port = block.findBTerm("scan_en")
if scan_enable_port is None or scan_enable_port.getNet() is None:
    fail("scan_en is not a connected port")
scan_inputs = [block.findBTerm(f"scan_in[{index}]") for index in range(CHAIN_COUNT)]
scan_outputs = [block.findBTerm(f"scan_out[{index}]") for index in range(CHAIN_COUNT)]
if None in scan_inputs or None in scan_outputs:
    fail(f"scan_in and scan_out must have {CHAIN_COUNT} bits each")

lockup_master = database.findMaster(LOCKUP_MASTER)
if lockup_master is None:
    fail(f"no master {LOCKUP_MASTER}")

# Scan flops
flops = []
for inst in block.getInsts():
    master_name = inst.getMaster().getName()
    if SCAN_FLOP.match(master_name):
        flops.append(inst)
    elif REGISTER.match(master_name):
        fail(f"{inst.getName()} is a {master_name}, run the scan swap first")
if len(flops) < CHAIN_COUNT:
    fail(f"only {len(flops)} scan flops")
for inst in flops:
    if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
        fail(f"{inst.getName()} is not placed")
location = {inst.getName(): center(inst) for inst in flops}


def where(unit):
    return location[unit[0].getName()]


# Root clock of every flop
# The trace goes back through clock gates (GCLK from CLK), buffers and
# inverters to an input port. An odd number of inverters makes a domain of its
# own, because those flops shift on the other edge.
roots = {}


def clock_root(net):
    path = []
    inverted = False
    while True:
        if net.getName() in roots:
            root, rest = roots[net.getName()]
            inverted ^= rest
            break
        path.append((net.getName(), inverted))
        ports = [port for port in net.getBTerms() if port.getIoType() == "INPUT"]
        if ports:
            root = ports[0].getName()
            break
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master_name = inst.getMaster().getName()
        if master_name.startswith("ICG"):
            upstream = inst.findITerm("CLK")
        elif BUFFER.match(master_name) or INVERTER.match(master_name):
            upstream = single_input(inst)
            inverted ^= bool(INVERTER.match(master_name))
        else:
            return None
        if upstream is None or upstream.getNet() is None:
            return None
        net = upstream.getNet()
    for name, inverted_before in path:
        roots[name] = (root, inverted ^ inverted_before)
    return root + "~" if inverted else root


domain_of = {}
for inst in flops:
    clock_net = inst.findITerm("CLK").getNet()
    domain = clock_root(clock_net) if clock_net is not None else None
    if domain is None:
        fail(f"{inst.getName()} has no clock that traces to a port")
    domain_of[inst.getName()] = domain


# Reset synchronizers
# The first stage never ends a chain, and it is followed directly by its own
# second stage, so that its output reaches no other flop in shift either.
def d_source(inst):
    net = inst.findITerm("D").getNet()
    while net is not None:
        driver = driver_of(net)
        if driver is None:
            return None
        source = driver.getInst()
        master_name = source.getMaster().getName()
        if BUFFER.match(master_name) or INVERTER.match(master_name):
            net = single_input(source).getNet()
        else:
            return source.getName()
    return None


synchronizers = defaultdict(list)
for inst in flops:
    parts = inst.getName().split(".")
    for depth, part in enumerate(parts[:-1]):
        if SYNCHRONIZER in part:
            synchronizers[".".join(parts[:depth + 1])].append(inst)
            break

units = {}
for inst in flops:
    units[inst.getName()] = [inst]
for prefix, members in sorted(synchronizers.items()):
    names = {inst.getName() for inst in members}
    following = {}
    first = []
    for inst in members:
        source = d_source(inst)
        if source in names:
            following[source] = inst
        else:
            first.append(inst)
    if len(first) != 1:
        fail(f"{prefix}: cannot find a single first stage")
    stages = [first[0]]
    while stages[-1].getName() in following:
        stages.append(following[stages[-1].getName()])
    if len(stages) != len(members):
        fail(f"{prefix}: stages do not form one line")
    for inst in stages:
        del units[inst.getName()]
    units[stages[0].getName()] = stages
    print(f"scan_stitch: {prefix} kept as {len(stages)} flops in a row, "
          f"first stage {stages[0].getName()}")

# Chain sizes
# Chains differ by one flop at most. Domains are laid end to end, largest
# first, and cut into the chains, so only a chain that spans a domain boundary
# needs a lockup latch.
total = len(flops)
sizes = [total // CHAIN_COUNT + (1 if index < total % CHAIN_COUNT else 0) for index in range(CHAIN_COUNT)]
domain_units = defaultdict(list)
for unit in units.values():
    domain_units[domain_of[unit[0].getName()]].append(unit)
domain_sizes = {domain: sum(len(unit) for unit in members) for domain, members in domain_units.items()}
domains = sorted(domain_sizes, key=lambda domain: (-domain_sizes[domain], domain))
for domain in domains:
    print(f"scan_stitch: domain {domain}: {domain_sizes[domain]} flops")

pieces = defaultdict(list)
chain = 0
room = sizes[0]
for domain in domains:
    left = domain_sizes[domain]
    while left:
        take = min(left, room)
        pieces[domain].append((chain, take))
        left -= take
        room -= take
        if room == 0 and chain + 1 < CHAIN_COUNT:
            chain += 1
            room = sizes[chain]


# Split along the longer side
# A two-flop synchronizer that straddles the cut goes to the left part, and the
# last single flop before it moves to the right part, to keep the count exact.
def split(members, count):
    xs = [where(unit)[0] for unit in members]
    ys = [where(unit)[1] for unit in members]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(members, key=lambda unit: (where(unit)[axis], where(unit)[1 - axis]))
    left = []
    weight = 0
    position = 0
    while weight < count:
        unit = ordered[position]
        left.append(unit)
        weight += len(unit)
        position += 1
    right = ordered[position:]
    if weight > count:
        for back in range(len(left) - 2, -1, -1):
            if len(left[back]) == weight - count:
                right.insert(0, left.pop(back))
                break
        else:
            fail("cannot balance a cut across synchronizer stages")
    return left, right


def partition(members, counts):
    if len(counts) == 1:
        return [members]
    half = len(counts) // 2
    left, right = split(members, sum(counts[:half]))
    return partition(left, counts[:half]) + partition(right, counts[half:])


# Serpentine order
# Strips run along the longer side of the group. Of the four ways to run
# them, the one with the shortest hops from the entry point and to the exit
# point, when there is one, is taken.
def serpentine(members, entry, exit_point):
    points = [where(unit) for unit in members]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    length = max(max(xs) - min(xs), max(ys) - min(ys), 1.0)
    width = max(min(max(xs) - min(xs), max(ys) - min(ys)), 1.0)
    strips = max(1, round(math.sqrt(len(members) * width / (2.0 * length))))
    low = min(ys) if axis == 0 else min(xs)
    pitch = width / strips
    best = None
    for reverse_strips in (False, True):
        for reverse_first in (False, True):
            def key(unit):
                point = where(unit)
                strip = min(strips - 1, int((point[1 - axis] - low) / pitch))
                if reverse_strips:
                    strip = strips - 1 - strip
                along = point[axis] if (strip % 2 == 0) != reverse_first else -point[axis]
                return (strip, along)
            order = sorted(members, key=key)
            gap = distance(entry, where(order[0]))
            if exit_point is not None:
                gap += distance(where(order[-1]), exit_point)
            if best is None or gap < best[0]:
                best = (gap, order)
    return best[1]


# Groups per chain
# A piece that shares its chain with another domain is moved through the
# bisection order until it lands nearest that domain, which keeps the wire
# through the lockup latch short.
def centroid(members):
    points = [where(unit) for unit in members]
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


chain_domains = defaultdict(list)
for domain in domains:
    for chain, _ in pieces[domain]:
        chain_domains[chain].append(domain)
domain_centers = {domain: centroid(domain_units[domain]) for domain in domains}

chain_groups = defaultdict(list)
for domain in domains:
    chains = [chain for chain, _ in pieces[domain]]
    counts = [count for _, count in pieces[domain]]
    arrangement = list(range(len(counts)))
    for piece, chain in enumerate(chains):
        others = [other for other in chain_domains[chain] if other != domain]
        if not others or len(counts) == 1:
            continue
        best = None
        for position in range(len(counts)):
            trial = [other for other in arrangement if other != piece]
            trial.insert(position, piece)
            groups = partition(domain_units[domain], [counts[other] for other in trial])
            gap = distance(centroid(groups[trial.index(piece)]), domain_centers[others[0]])
            if best is None or gap < best[0]:
                best = (gap, trial)
        arrangement = best[1]
    groups = partition(domain_units[domain], [counts[piece] for piece in arrangement])
    for position, piece in enumerate(arrangement):
        chain_groups[chains[piece]].append((domain, groups[position]))

# Chains to ports
# Chains are matched to the scan ports by x when the pins are placed, so that
# chain i starts near scan_in[i].
order = list(range(CHAIN_COUNT))
entries = [port_location(port) for port in scan_inputs]
if None not in entries:
    by_x = sorted(range(CHAIN_COUNT),
                  key=lambda chain: centroid([unit for _, group in chain_groups[chain] for unit in group])[0])
    by_port = sorted(range(CHAIN_COUNT), key=lambda index: entries[index][0])
    for chain, index in zip(by_x, by_port):
        order[index] = chain


# Dead constant drivers
def remove_if_dead(net):
    if net is None or net.getBTerms() or net.isSpecial():
        return
    if any(term.isInputSignal() for term in net.getITerms()):
        return
    driver = driver_of(net)
    if driver is None:
        odb.dbNet.destroy(net)
        return
    inst = driver.getInst()
    master_name = inst.getMaster().getName()
    if not (TIE.match(master_name) or BUFFER.match(master_name)
            or INVERTER.match(master_name)):
        return
    inputs = [term.getNet() for term in inst.getITerms() if term.isInputSignal()]
    odb.dbInst.destroy(inst)
    odb.dbNet.destroy(net)
    for upstream in inputs:
        remove_if_dead(upstream)


# Stitch
chain_records = []
lockups = 0
total_wire = 0.0
for index in range(CHAIN_COUNT):
    chain = order[index]
    scan_in = scan_inputs[index]
    scan_out = scan_outputs[index]
    entry = port_location(scan_in)
    if entry is None:
        entry = where(chain_groups[chain][0][1][0])
    previous_net = scan_in.getNet()
    if previous_net is None:
        previous_net = block.findNet(scan_in.getName()) or odb.dbNet.create(block, scan_in.getName())
        scan_in.connect(previous_net)
    previous_point = port_location(scan_in)
    previous_flop = None
    wire = 0.0
    members = []
    chain_lockups = []
    exit_point = port_location(scan_out)
    for domain, group in chain_groups[chain]:
        last_group = group is chain_groups[chain][-1][1]
        ordered = serpentine(group, previous_point or entry, exit_point if last_group else None)

        # Lockup latch at a domain change
        # The DLL is open while the launching clock is low, so the next domain
        # samples the value of the edge before, whatever its skew.
        if previous_flop is not None:
            name = f"scan_lockup_{index}_{len(chain_lockups)}"
            latch = odb.dbInst.create(block, lockup_master, name)
            latch.setOrient(previous_flop.getOrient())
            latch.setLocation(*previous_flop.getLocation())
            latch.setPlacementStatus("PLACED")
            latch.findITerm("CLK").connect(previous_flop.findITerm("CLK").getNet())
            latch.findITerm("D").connect(previous_net)
            previous_net = odb.dbNet.create(block, f"{name}_out")
            latch.findITerm("Q").connect(previous_net)
            chain_lockups.append(name)
            members.append(name)
            lockups += 1

        for unit in ordered:
            for inst in unit:
                point = location[inst.getName()]
                if previous_point is not None:
                    wire += distance(previous_point, point)
                scan_input = inst.findITerm("SI")
                old_net = scan_input.getNet()
                scan_input.disconnect()
                remove_if_dead(old_net)
                scan_input.connect(previous_net)
                output = inst.findITerm("QN")
                if output.getNet() is None:
                    output.connect(odb.dbNet.create(block, f"scan_{inst.getName()}_qn"))
                previous_net = output.getNet()
                previous_point = point
                previous_flop = inst
                members.append(inst.getName())

    # Port from the last flop
    # The RTL ties scan_out low, so its old net and constant driver go.
    old_net = scan_out.getNet()
    old_name = old_net.getName()
    scan_out.disconnect()
    remove_if_dead(old_net)
    scan_out.connect(previous_net)

    # A constant net that keeps other loads must drop the port's name, or the
    # written netlist gives the port a second driver.
    kept = block.findNet(old_name)
    if kept is not None and old_name == scan_out.getName():
        kept.rename(f"scan_out_{index}_constant")
    if exit_point is not None:
        wire += distance(previous_point, exit_point)
    total_wire += wire
    flop_count = len(members) - len(chain_lockups)
    chain_records.append({
        "scan_in": scan_in.getName(),
        "scan_out": scan_out.getName(),
        "length": flop_count,
        "domains": [domain for domain, _ in chain_groups[chain]],
        "lockups": chain_lockups,
        "wire_um": round(wire / dbu, 1),
        "members": members,
    })

# Report
print(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'wire um':>9}  domains")
for index, record in enumerate(chain_records):
    print(f"{index:>5} {record['length']:>6} {len(record['lockups']):>7} "
          f"{record['wire_um']:>9.1f}  {' '.join(record['domains'])}")
lengths = [record["length"] for record in chain_records]
print(f"scan_stitch: {sum(lengths)} flops in {CHAIN_COUNT} chains of {min(lengths)} to {max(lengths)}, "
      f"{lockups} lockup latches, chain wire {total_wire / dbu:.0f} um")
if sum(lengths) != total or max(lengths) - min(lengths) > 1:
    fail("chains do not hold every flop in balance")

with open(chain_list_path, "w") as chain_list:
    json.dump({"chains": chain_records}, chain_list, indent=1)
design.writeDb(output_path)
