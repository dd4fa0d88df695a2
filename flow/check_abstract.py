# Abstract LEF against the streamed GDS: pins, sides and the L outline
# Run as: $PYTHON_EXE flow/check_abstract.py ABSTRACT.lef LAYOUT.gds

import os
import re
import sys

import klayout.db as kdb

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOP_SIGNAL_LAYER = "M7"
SUPPLY_LAYERS = {"M9"}
SOUTH_PREFIXES = ("desc_", "axi_", "scan_")
SOUTH_PORTS = ("clk", "rst_n")
VERTICAL_NOTCH_LAYERS = {"M4", "M6"}
HORIZONTAL_NOTCH_LAYERS = {"M5", "M7"}
# Pin pockets in the obstructions are one track wide, at most 80 nm on ASAP7.
POCKET_UM = 0.1
TOLERANCE = 0.01
SHOWN = 10


class Unreadable(Exception):
    pass


def settings():
    """Numbers that the flow's setup file sets."""
    values = {}
    with open(os.path.join(FLOW_DIR, "setup.tcl")) as handle:
        for line in handle:
            match = re.match(r"\s*set (\w+) ([\w.]+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    for name in ("notch_width_share", "notch_height_share"):
        if name not in values:
            raise Unreadable(f"flow/setup.tcl sets no {name}")
    return values


def layer_map():
    """GDS layer and datatype of each LEF/DEF layer name, from the kit's KLayout technology."""
    path = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout/asap7.lyt")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"no layer map: {error}")
    entries = dict((name, (int(layer), int(datatype)))
                   for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text))
    needed = ["DIEAREA"] + [f"{metal}{suffix}" for metal in METALS for suffix in ("", ".PIN", ".LABEL")]
    missing = [name for name in needed if name not in entries]
    if missing:
        raise Unreadable(f"{path} maps no {missing}")
    return entries


def read_lef(path):
    """Macro name, size, pins and obstructions of an abstract, in microns."""
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    state = "library"
    pin = None
    layer = None
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(str(error))
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            statement = words[0]

            def bad():
                raise Unreadable(f"{path}:{number}: unexpected '{line}' in {state}")

            if state == "library":
                if statement in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                    pass
                elif line == "UNITS":
                    state = "units"
                elif statement == "MACRO" and len(words) == 2 and macro["name"] is None:
                    macro["name"] = words[1]
                    state = "macro"
                elif line == "END LIBRARY":
                    state = "end"
                else:
                    bad()
            elif state == "units":
                if line == "DATABASE MICRONS 1000 ;":
                    pass
                elif line == "END UNITS":
                    state = "library"
                else:
                    bad()
            elif state == "macro":
                if words == ["FOREIGN", macro["name"], "0", "0", ";"] or words == ["CLASS", "BLOCK", ";"]:
                    pass
                elif words[:1] == ["ORIGIN"] and words[1:] == ["0", "0", ";"]:
                    pass
                elif statement == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif statement == "PIN" and len(words) == 2 and words[1] not in macro["pins"]:
                    pin = {"name": words[1], "direction": None, "use": None, "shapes": set()}
                    macro["pins"][pin["name"]] = pin
                    state = "pin"
                elif line == "OBS":
                    layer = None
                    state = "obstruction"
                elif words == ["END", macro["name"]]:
                    state = "library"
                else:
                    bad()
            elif state == "pin":
                if statement in ("DIRECTION", "USE") and len(words) == 3 and words[2] == ";":
                    pin[statement.lower()] = words[1]
                elif line == "PORT":
                    layer = None
                    state = "port"
                elif words == ["END", pin["name"]]:
                    state = "macro"
                else:
                    bad()
            elif state in ("port", "obstruction"):
                if statement == "LAYER" and len(words) == 3 and words[2] == ";":
                    layer = words[1]
                elif statement == "RECT" and len(words) == 6 and words[5] == ";" and layer is not None:
                    try:
                        corners = tuple(float(word) for word in words[1:5])
                    except ValueError:
                        bad()
                    if state == "port":
                        pin["shapes"].add((layer, corners))
                    else:
                        macro["obstructions"].setdefault(layer, []).append(corners)
                elif line == "END":
                    state = "pin" if state == "port" else "macro"
                else:
                    bad()
            else:
                bad()
    if state != "end" or macro["name"] is None or macro["size"] is None:
        raise Unreadable(f"{path}: ends in {state}, without a whole macro")
    return macro


def main(lef_path, gds_path):
    failures = []

    def expect(condition, message):
        if not condition:
            failures.append(message)

    try:
        flow = settings()
        layers = layer_map()
        macro = read_lef(lef_path)
        layout = kdb.Layout()
        try:
            layout.read(gds_path)
        except RuntimeError as error:
            raise Unreadable(f"{gds_path}: {error}")
    except Unreadable as error:
        print(f"check_abstract: cannot read the inputs: {error}", file=sys.stderr)
        return 1

    tops = list(layout.top_cells())
    if len(tops) != 1 or tops[0].name != macro["name"]:
        print(f"check_abstract: the GDS top cells are {[cell.name for cell in tops]}, not {macro['name']}",
              file=sys.stderr)
        return 1
    top = tops[0]
    dbu = layout.dbu

    def to_gds(corners, where):
        values = []
        for value in corners:
            units = value / dbu
            if abs(units - round(units)) > 1e-6:
                raise Unreadable(f"{where}: {value} um is off the GDS grid of {dbu} um")
            values.append(round(units))
        return kdb.Box(*values)

    def shapes_on(name):
        layer, datatype = layers[name]
        index = layout.find_layer(layer, datatype)
        return [] if index is None else list(top.shapes(index).each())

    def um(box):
        return f"({box.left * dbu:g} {box.bottom * dbu:g} {box.right * dbu:g} {box.top * dbu:g})"

    try:
        lef_pins = {name: {(layer, to_gds(corners, f"{name} on {layer}")) for layer, corners in pin["shapes"]}
                    for name, pin in macro["pins"].items()}
        obstructions = {layer: kdb.Region([to_gds(corners, f"obstruction on {layer}") for corners in boxes])
                        for layer, boxes in macro["obstructions"].items()}
        die = to_gds((0, 0) + macro["size"], "SIZE")
    except Unreadable as error:
        print(f"check_abstract: {error}", file=sys.stderr)
        return 1

    # Outline: SIZE is the die box of the GDS
    outlines = [shape.bbox() for shape in shapes_on("DIEAREA")]
    expect(outlines == [die], f"GDS die area {[um(box) for box in outlines]}, LEF SIZE {um(die)}")

    # L: the first metal leaves the notch free, and every obstruction layer
    # covers the rest of the die but for the pockets at its own pins
    missing = [metal for metal in METALS if metal not in obstructions]
    expect(not missing, f"no obstruction on {missing}")
    notch_region = kdb.Region(die) - obstructions.get("M1", kdb.Region())
    notch_boxes = list(notch_region.merged().each())
    notch = notch_boxes[0].bbox() if len(notch_boxes) == 1 and notch_boxes[0].is_box() else None
    if notch is None or notch.right != die.right or notch.top != die.top:
        failures.append(f"M1 obstruction leaves {[str(polygon) for polygon in notch_boxes]} free, "
                        "not one box at the north-east corner")
        return report(failures)
    pocket = round(POCKET_UM / dbu)
    for layer, region in sorted(obstructions.items()):
        entering = region & notch_region
        expect(entering.is_empty(), f"{layer}: obstruction enters the notch near {um(entering.bbox())}")
        pins = kdb.Region([box for shapes in lef_pins.values() for shape_layer, box in shapes if shape_layer == layer])
        buried = pins.interacting(region & pins)
        expect(buried.is_empty(), f"{layer}: {buried.count()} pin shapes lie under an obstruction of their own layer")
        open_area = kdb.Region(die) - region - notch_region - pins.sized(pocket)
        expect(open_area.is_empty(), f"{layer}: {open_area.area() * dbu * dbu:.3f} um2 of the L left open "
               f"near {um(open_area.bbox())}")
    # Larger than its shares is allowed, smaller never, compared in whole per mille
    for label, span, whole, share in (("width", notch.width(), die.width(), flow["notch_width_share"]),
                                      ("height", notch.height(), die.height(), flow["notch_height_share"])):
        expect(span * 1000 >= round(float(share) * 1000) * whole,
               f"notch is {span / whole:.2%} of the {label}, less than {float(share):.0%}")

    # Nothing of the GDS in the notch, on any layer but the die area's
    inside = kdb.Box(notch.left + 1, notch.bottom + 1, notch.right - 1, notch.top - 1)
    die_area_layer = layout.find_layer(*layers["DIEAREA"])
    for index in layout.layer_indexes():
        if index == die_area_layer:
            continue
        count = 0
        shapes = top.begin_shapes_rec_overlapping(index, inside)
        while not shapes.at_end():
            count += 1
            shapes.next()
        expect(count == 0, f"GDS layer {layout.get_info(index)}: {count} shapes in the notch")

    # Pins: the same names and shapes in both
    # The stream names a pin shape by its net and labels it by its pin, which
    # differ where several outputs share one constant net (axi_bresp, axi_rresp).
    gds_pins = {}
    for metal in METALS:
        shapes = shapes_on(metal + ".PIN")
        odd = [shape for shape in shapes if not (shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()))]
        expect(not odd, f"{len(odd)} GDS pin shapes on {metal} are not boxes")
        claimed = set()
        for label in shapes_on(metal + ".LABEL"):
            if not label.is_text():
                continue
            name = label.text.string
            at = kdb.Point(label.text.trans.disp.x, label.text.trans.disp.y)
            under = [index for index, shape in enumerate(shapes) if shape.bbox().contains(at)]
            expect(len(under) == 1, f"GDS label {name} on {metal} lies on {len(under)} pin shapes")
            for index in under:
                gds_pins.setdefault(name, set()).add((metal, shapes[index].bbox()))
                claimed.add(index)
        for index, shape in enumerate(shapes):
            if index in claimed:
                continue
            net = shape.property(1)
            if net is not None and str(net) in gds_pins:
                gds_pins[str(net)].add((metal, shape.bbox()))
            else:
                failures.append(f"GDS pin shape {um(shape.bbox())} on {metal} of net {net} has no label")
    only_lef = sorted(set(lef_pins) - set(gds_pins))
    only_gds = sorted(set(gds_pins) - set(lef_pins))
    expect(not only_lef, f"{len(only_lef)} pins only in the LEF: {only_lef[:SHOWN]}")
    expect(not only_gds, f"{len(only_gds)} pins only in the GDS: {only_gds[:SHOWN]}")
    unequal = [name for name in sorted(set(lef_pins) & set(gds_pins)) if lef_pins[name] != gds_pins[name]]
    for name in unequal[:SHOWN]:
        failures.append(f"{name}: LEF {sorted((layer, um(box)) for layer, box in lef_pins[name])}, "
                        f"GDS {sorted((layer, um(box)) for layer, box in gds_pins[name])}")
    expect(len(unequal) <= SHOWN, f"{len(unequal)} pins differ in all")

    # Sides and layers of the LEF pins
    sides = {}
    supplies = {name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    for name, shapes in sorted(lef_pins.items()):
        if not shapes:
            failures.append(f"{name} has no shape")
            continue
        pin_layers = {layer for layer, box in shapes}
        if name in supplies:
            expect(pin_layers <= SUPPLY_LAYERS, f"supply pin {name} on {sorted(pin_layers)}")
            sides["supply"] = sides.get("supply", 0) + 1
            continue
        expect(len(shapes) == 1, f"{name} has {len(shapes)} shapes")
        layer, box = min(shapes)
        expect(layer in METALS and METALS.index(layer) <= METALS.index(TOP_SIGNAL_LAYER),
               f"{name} on {layer}, above the signal layers")
        if box.left == die.left:
            side = "west"
        elif box.bottom == die.bottom:
            side = "south"
        elif box.right == notch.left and box.bottom >= notch.bottom:
            side = "notch vertical"
        elif box.top == notch.bottom and box.left >= notch.left:
            side = "notch horizontal"
        else:
            side = "none"
        sides[side] = sides.get(side, 0) + 1
        if name.startswith("l1_"):
            expect(side == "west", f"{name} is on {side} edge, not the west edge")
        elif name.startswith("wr_"):
            pair = pair_of(name)
            wanted = ["notch vertical", "notch horizontal"] if pair is None else \
                ["notch vertical"] if pair % 2 == 0 else ["notch horizontal"]
            expect(side in wanted, f"{name} is on {side} edge, not {' or '.join(wanted)}")
            edge_layers = VERTICAL_NOTCH_LAYERS if side == "notch vertical" else HORIZONTAL_NOTCH_LAYERS
            expect(layer in edge_layers, f"{name} on {layer}, not {sorted(edge_layers)} of its notch edge")
        elif name.startswith(SOUTH_PREFIXES) or name in SOUTH_PORTS:
            expect(side == "south", f"{name} is on {side} edge, not the south edge")
        else:
            failures.append(f"{name}: no side is set for this port")

    # M8 and M9 carry supplies alone
    for metal in ("M8", "M9"):
        for suffix in ("", ".PIN"):
            names = {str(shape.property(1)) for shape in shapes_on(metal + suffix)}
            expect(names <= supplies, f"GDS {metal}{suffix} holds {sorted(names - supplies)[:SHOWN]}")

    print(f"outline: {die.width() * dbu:g} by {die.height() * dbu:g} um, notch {notch.width() * dbu:g} by "
          f"{notch.height() * dbu:g} um from ({notch.left * dbu:g}, {notch.bottom * dbu:g}), "
          f"on {len(obstructions)} obstruction layers")
    print(f"pins: {len(lef_pins)} in the LEF, {len(gds_pins)} in the GDS, "
          f"{sum(len(shapes) for shapes in lef_pins.values())} LEF shapes")
    print("sides: " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))
    return report(failures)


def pair_of(name):
    """Thread pair of a write data or lane mask bit, None for control."""
    match = re.match(r"wr_data\[(\d+)\]$", name)
    if match:
        return int(match.group(1)) // 32 // 2
    match = re.match(r"wr_lane_mask\[(\d+)\]$", name)
    if match:
        return int(match.group(1)) // 2
    return None


def report(failures):
    for failure in failures:
        print(f"FAIL: {failure}")
    print("check_abstract: " + (f"{len(failures)} failures" if failures else "LEF and GDS agree"))
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: check_abstract.py ABSTRACT.lef LAYOUT.gds", file=sys.stderr)
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
