# Placed design and flow settings against the floorplan targets
# Run as: openroad -python -exit flow/check_floorplan.py PLACED.odb [--routed]

import os
import re
import sys

import odb

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SOUTH_PREFIXES = ("desc_", "axi_", "scan_")
SOUTH_PORTS = ("clk", "rst_n")
UTILIZATION_GROWTH = 0.10
SLVT_SHARE_LIMIT = 0.28
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
TOLERANCE = 0.01


def settings():
    """Numbers and names that the flow's setup file sets."""
    values = {}
    with open(os.path.join(FLOW_DIR, "setup.tcl")) as handle:
        for line in handle:
            match = re.match(r"\s*set (\w+) ([\w.]+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def overlaps(box, left, bottom, right, top):
    return box.xMin() < right and box.xMax() > left and box.yMin() < top and box.yMax() > bottom


def pair_of(name):
    """Thread pair of a write data or lane mask bit, None for control."""
    match = re.match(r"wr_data\[(\d+)\]$", name)
    if match:
        return int(match.group(1)) // 32 // 2
    match = re.match(r"wr_lane_mask\[(\d+)\]$", name)
    if match:
        return int(match.group(1)) // 2
    return None


def main(placed, routed=False):
    flow = settings()
    failures = []

    def expect(condition, message):
        if not condition:
            failures.append(message)

    db = odb.dbDatabase.create()
    db = odb.read_db(db, placed)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # Outline: a box of the set aspect ratio less the north-east notch
    width, height = die.dx() / dbu, die.dy() / dbu
    expect(abs(width / height - float(flow["aspect_ratio"])) <= TOLERANCE * float(flow["aspect_ratio"]),
           f"die {width:.2f} x {height:.2f} um is not {flow['aspect_ratio']}:1")
    notches = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        notches[box.getTechLayer().getName()] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    expect(sorted(notches) == LAYERS, f"notch obstructions on {sorted(notches)}, not on every layer M1 to M9")
    if not notches:
        report(failures)
    notch = notches.get("M9") or next(iter(notches.values()))
    expect(all(value == notch for value in notches.values()), "notch obstructions differ between layers")
    expect(notch[2] == die.xMax() and notch[3] == die.yMax(), "notch is not at the north-east corner")
    # The notch holds the neighbour's bank, so it may be larger than its shares but never smaller.
    # Shares are compared in whole per mille of the database units, to avoid rounding at the bound.
    notch_width = (notch[2] - notch[0]) / die.dx()
    notch_height = (notch[3] - notch[1]) / die.dy()
    for label, span, whole, share in (("width", notch[2] - notch[0], die.dx(), flow["notch_width_share"]),
                                      ("height", notch[3] - notch[1], die.dy(), flow["notch_height_share"])):
        expect(span * 1000 >= round(float(share) * 1000) * whole,
               f"notch is {span / whole:.2%} of the {label}, less than {float(share):.0%}")

    # Keep-out: notch blocked for placement, free of rows, cells and grid
    margin = round(float(flow["core_margin"]) * dbu)
    keep_out = (notch[0] - margin, notch[1] - margin, notch[2], notch[3])
    blocked = [b.getBBox() for b in block.getBlockages()]
    expect(any(b.xMin() <= keep_out[0] and b.yMin() <= keep_out[1] and b.xMax() >= notch[2] and b.yMax() >= notch[3]
               for b in blocked), "no placement blockage covers the notch")
    for row in block.getRows():
        expect(not overlaps(row.getBBox(), *keep_out), f"row {row.getName()} enters the notch")
    inside = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and overlaps(inst.getBBox(), *keep_out)]
    expect(not inside, f"{len(inside)} instances in the notch, for example {inside[:3]}")
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if overlaps(wire, *notch):
                    failures.append(f"supply wire of {net.getName()} on {wire.getTechLayer().getName()} enters the notch")
                    break

    # Utilization of the L, from the start at the set share to what repair added
    l_area = (core.dx() * core.dy() - (core.xMax() - keep_out[0]) * (core.yMax() - keep_out[1])) / dbu / dbu
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("FILLER"):
            continue
        used += master.getWidth() * master.getHeight() / dbu / dbu
    utilization = used / l_area
    start = float(flow["utilization"])
    expect(start - 0.02 <= utilization <= start + UTILIZATION_GROWTH,
           f"utilization of the L {utilization:.1%}, outside {start - 0.02:.0%} to {start + UTILIZATION_GROWTH:.0%}")

    # Macros: upright, pin edge toward a channel of the set width, legal
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    channel = float(flow["macro_channel"])
    for macro in macros:
        name = macro.getName()
        box = macro.getBBox()
        orient = macro.getOrient()
        expect(orient in ("R0", "MY"), f"{name} is {orient}, not upright with its pins on a long edge")
        expect(macro.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED"), f"{name} is not fixed in place")
        expect(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin()
               and box.yMax() <= core.yMax(), f"{name} is outside the core")
        expect(not overlaps(box, *keep_out), f"{name} is in the notch")
        for other in macros:
            if other is not macro:
                expect(not overlaps(box, *[getattr(other.getBBox(), f)() for f in ("xMin", "yMin", "xMax", "yMax")]),
                       f"{name} overlaps {other.getName()}")
        facing_east = orient == "MY"
        edge = box.xMax() if facing_east else box.xMin()
        free = (core.xMax() - edge) if facing_east else (edge - core.xMin())
        facing_pair = False
        for other in macros:
            other_box = other.getBBox()
            if other is macro or other_box.yMax() <= box.yMin() or other_box.yMin() >= box.yMax():
                continue
            gap = other_box.xMin() - edge if facing_east else edge - other_box.xMax()
            if gap >= 0 and gap < free:
                free = gap
                facing_pair = other.getOrient() == ("R0" if facing_east else "MY")
        free /= dbu
        low = channel - 0.5 if facing_pair else channel / 2 - 0.5
        expect(low <= free <= channel + 1.0,
               f"{name}: pin channel {free:.2f} um, expected {low:.1f} to {channel + 1.0:.1f} um")

    # Pin sides
    for term in block.getBTerms():
        name = term.getName()
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            failures.append(f"{name} has no pin shape")
            continue
        box = boxes[0]
        if term.getSigType() in ("POWER", "GROUND"):
            layers = {b.getTechLayer().getName() for b in boxes}
            expect(layers == {flow["top_supply_layer"]}, f"supply pin {name} on {sorted(layers)}")
            continue
        layer = box.getTechLayer().getName()
        expect(LAYERS.index(layer) <= LAYERS.index(flow["top_signal_layer"]), f"{name} on {layer}, above the signal layers")
        west = box.xMin() == die.xMin()
        south = box.yMin() == die.yMin()
        vertical_notch = box.xMax() == notch[0] and box.yMin() >= notch[1]
        horizontal_notch = box.yMax() == notch[1] and box.xMin() >= notch[0]
        if name.startswith("l1_"):
            expect(west, f"{name} is not on the west edge")
        elif name.startswith("wr_"):
            pair = pair_of(name)
            if pair is None:
                expect(vertical_notch or horizontal_notch, f"{name} is not on a notch edge")
            elif pair % 2 == 0:
                expect(vertical_notch, f"{name} (even pair) is not on the vertical notch edge")
            else:
                expect(horizontal_notch, f"{name} (odd pair) is not on the horizontal notch edge")
        elif name.startswith(SOUTH_PREFIXES) or name in SOUTH_PORTS:
            expect(south, f"{name} is not on the south edge")
        else:
            failures.append(f"{name}: no side is set for this port")

    # Routing layers set in the flow, and no signal wire above them
    expect(flow.get("top_signal_layer") == "M7", "the flow's top signal layer is not M7")
    expect(flow.get("top_supply_layer") == "M9", "the flow's top supply layer is not M9")
    supply_layers = {wire.getTechLayer().getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
                     for swire in net.getSWires() for wire in swire.getWires() if not wire.isVia()}
    expect({"M8", "M9"} <= supply_layers, f"the grid has no M8 and M9 mesh (layers {sorted(supply_layers)})")
    top_signal = LAYERS.index(flow["top_signal_layer"])
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in LAYERS and LAYERS.index(layer.getName()) > top_signal:
                failures.append(f"signal net {net.getName()} routed on {layer.getName()}")
                break

    # Vt mix over the logic cells, taps and fill aside
    logic = [inst.getMaster().getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(PHYSICAL_ONLY)]
    slvt = sum(1 for name in logic if name.endswith("_ASAP7_75t_SL"))
    slvt_share = slvt / len(logic) if logic else 1.0
    expect(bool(logic), "no logic cells")
    expect(slvt_share <= SLVT_SHARE_LIMIT, f"SLVT share {slvt_share:.1%} of {len(logic)} cells, above {SLVT_SHARE_LIMIT:.0%}")

    # Every signal net with two or more pins is routed
    if routed:
        unrouted = [net.getName() for net in block.getNets()
                    if net.getSigType() not in ("POWER", "GROUND")
                    and len(net.getITerms()) + len(net.getBTerms()) > 1 and net.getWire() is None]
        expect(not unrouted, f"{len(unrouted)} signal nets without wires, for example {unrouted[:3]}")

    print(f"SLVT {slvt} of {len(logic)} logic cells ({slvt_share:.1%})")
    print(f"die {width:.2f} x {height:.2f} um, notch {notch_width:.1%} x {notch_height:.1%}, "
          f"L core {l_area:.0f} um2, utilization {utilization:.1%}, macros {len(macros)}, ports {len(block.getBTerms())}")
    report(failures)


def report(failures):
    for line in failures[:60]:
        print("  " + line)
    if failures:
        print(f"FAIL: {len(failures)} floorplan targets missed")
        sys.exit(1)
    print("PASS")
    sys.exit(0)


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3) or (len(sys.argv) == 3 and sys.argv[2] != "--routed"):
        raise SystemExit("usage: check_floorplan.py PLACED.odb [--routed]")
    main(sys.argv[1], routed=len(sys.argv) == 3)
