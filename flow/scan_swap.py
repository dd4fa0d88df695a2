# Scan flop swap, run between floorplan and global placement
# Run as: openroad -python -exit flow/scan_swap.py IN.odb OUT.odb

import re
import sys
from collections import Counter

import odb
from openroad import Design, Tech

PLAIN_FLOP = re.compile(r"^DFFHQN(x[123])_(ASAP7_75t_\w+)$")
SCAN_FLOP = re.compile(r"^SDFHx[1-4]_ASAP7_75t_\w+$")
REGISTER = re.compile(r"^(DFF|ASYNC_DFF|SDF|DHL|DLL)")

input_path, output_path = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(input_path)
block = design.getBlock()
database = tech.getDB()


def fail(message):
    print(f"scan_swap: {message}", file=sys.stderr)
    sys.exit(1)


# Scan enable port
scan_enable_port = block.findBTerm("scan_en")
if scan_enable_port is None or scan_enable_port.getIoType() != "INPUT":
    fail("scan_en is not an input port")
scan_enable = scan_enable_port.getNet()
if scan_enable is None:
    scan_enable = block.findNet("scan_en") or odb.dbNet.create(block, "scan_en")
    scan_enable_port.connect(scan_enable)

# Swap
# The SDFH has two more pins than the DFFHQN, so swapMaster refuses it and the
# instance is made anew under the same name and place. Each scan input takes the
# flop's own D until the chains are stitched.
swapped = Counter()
for inst in list(block.getInsts()):
    plain = inst.getMaster()
    match = PLAIN_FLOP.match(plain.getName())
    if match is None:
        continue
    scan_name = f"SDFH{match.group(1)}_{match.group(2)}"
    scan = database.findMaster(scan_name)
    if scan is None:
        fail(f"no master {scan_name} for {inst.getName()}")

    name = inst.getName()
    location = inst.getLocation()
    orient = inst.getOrient()
    status = inst.getPlacementStatus()
    connections = {}
    for term in inst.getITerms():
        net = term.getNet()
        if net is not None:
            connections[term.getMTerm().getName()] = net
    for pin in ("CLK", "D", "QN"):
        if pin not in connections:
            fail(f"{name} has no net on {pin}")

    odb.dbInst.destroy(inst)
    inst = odb.dbInst.create(block, scan, name)
    inst.setOrient(orient)
    inst.setLocation(*location)
    inst.setPlacementStatus(status)
    for pin, net in connections.items():
        inst.findITerm(pin).connect(net)
    inst.findITerm("SE").connect(scan_enable)
    inst.findITerm("SI").connect(connections["D"])
    swapped[(plain.getName(), scan_name)] += 1

for (plain_name, scan_name), count in sorted(swapped.items()):
    print(f"scan_swap: {plain_name} -> {scan_name}: {count}")
print(f"scan_swap: {sum(swapped.values())} flops swapped")

# Leftover registers
# A plain flop without a scan twin (DFFHQx4 or a negative-edge flop) would sit
# outside every chain, so it stops the flow here.
leftover = Counter()
unconnected = []
for inst in block.getInsts():
    master_name = inst.getMaster().getName()
    if SCAN_FLOP.match(master_name):
        enable = inst.findITerm("SE").getNet()
        if enable is None or enable.getName() != scan_enable.getName() or inst.findITerm("SI").getNet() is None:
            unconnected.append(inst.getName())
    elif REGISTER.match(master_name):
        leftover[master_name] += 1
for master_name, count in sorted(leftover.items()):
    print(f"scan_swap: {master_name}: {count} without a scan twin", file=sys.stderr)
if unconnected:
    print(f"scan_swap: {len(unconnected)} scan flops without scan_en or a scan input, "
          f"first {unconnected[0]}", file=sys.stderr)
if leftover or unconnected:
    sys.exit(1)

design.writeDb(output_path)
