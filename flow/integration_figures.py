# Tables for the integration notes from one build and its sign-off report
# Run as: python3 flow/integration_figures.py BUILD RUN [-o doc/integration_figures.rst]

import argparse
import json
import os
import re
import sys
import textwrap

DESIGN = "genzano_lfc"
MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk", "axi_clk")
RAILS = ("VDD", "VSS")
SIDES = ("west", "south", "notch, vertical edge", "notch, horizontal edge", "east", "north", "M9 area")
TOLERANCE = 0.0005


class Failure(Exception):
    pass


def interface_of(name, use):
    if use in ("POWER", "GROUND"):
        return "supplies"
    if name in ("clk", "axi_clk"):
        return "clocks"
    if name in ("rst_n", "axi_rst_n"):
        return "resets"
    for prefix, interface in (("l1_", "L1 sectors"), ("desc_", "descriptors"), ("wr_", "register writes"),
                              ("axi_", "AXI4-Lite"), ("scan_", "scan")):
        if name.startswith(prefix):
            return interface
    raise Failure(f"port {name} belongs to no interface")


INTERFACES = ("L1 sectors", "descriptors", "register writes", "AXI4-Lite", "scan", "clocks", "resets", "supplies")


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def point(x, y):
    return f"({number(x)}, {number(y)})"


def same(a, b):
    return abs(a - b) < TOLERANCE


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# Abstract

def read_lef(path):
    lef = {"size": None, "pins": {}}
    state = "library"
    pin = None
    layer = None
    for line_number, raw in enumerate(read_text(path).splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        keyword = words[0]
        unparsed = Failure(f"{path}:{line_number}: unparsed line '{line}'")

        if state == "library":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if keyword == "UNITS":
                state = "units"
            elif keyword == "MACRO":
                state = "macro"
            elif line == "END LIBRARY":
                break
            else:
                raise unparsed
        elif state == "units":
            if line == "END UNITS":
                state = "library"
            elif keyword != "DATABASE":
                raise unparsed
        elif state == "macro":
            if keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            if keyword == "SIZE":
                match = re.fullmatch(r"SIZE ([\d.]+) BY ([\d.]+) ;", line)
                if not match:
                    raise unparsed
                lef["size"] = (float(match.group(1)), float(match.group(2)))
            elif keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                lef["pins"][pin["name"]] = pin
                state = "pin"
            elif line == "OBS":
                state = "obstructions"
            elif keyword == "END":
                state = "library"
            else:
                raise unparsed
        elif state == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "SHAPE":
                continue
            elif line == "PORT":
                state = "port"
            elif line == f"END {pin['name']}":
                state = "macro"
            else:
                raise unparsed
        elif state == "port":
            match = re.fullmatch(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
            if re.fullmatch(r"LAYER \S+ ;", line):
                layer = words[1]
            elif match:
                pin["shapes"].append((layer, *(float(value) for value in match.groups())))
            elif line == "END":
                state = "pin"
            else:
                raise unparsed
        elif state == "obstructions":
            if line == "END":
                state = "macro"
            elif not (re.fullmatch(r"LAYER \S+ ;", line) or re.fullmatch(r"RECT\s+[-\d. ]+;", line)):
                raise unparsed
    if lef["size"] is None:
        raise Failure(f"{path}: no SIZE")
    if not lef["pins"]:
        raise Failure(f"{path}: no PIN")
    return lef


# Layout: outline, rows, notch and pins, up to the end of the blockages

def read_def(path):
    layout = {"die": None, "rows": [], "pins": {}, "obstructions": [], "placement_blockages": []}
    skipped = {"VIAS": "END VIAS", "COMPONENTS": "END COMPONENTS", "PROPERTYDEFINITIONS": "END PROPERTYDEFINITIONS",
               "NONDEFAULTRULES": "END NONDEFAULTRULES", "REGIONS": "END REGIONS", "GROUPS": "END GROUPS"}
    header = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID", "TECHNOLOGY")
    scale = None
    section = None
    statement = []
    finished = False
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        for line_number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if section in skipped:
                if line == skipped[section]:
                    section = None
                continue
            unparsed = Failure(f"{path}:{line_number}: unparsed line '{line}'")

            if section == "PINS":
                if line == "END PINS":
                    section = None
                    continue
                statement.append(line)
                if line.endswith(";"):
                    pin = parse_def_pin(" ".join(statement), scale)
                    if pin is None:
                        raise Failure(f"{path}:{line_number}: unparsed pin '{' '.join(statement)}'")
                    layout["pins"][pin["name"]] = pin
                    statement = []
                continue
            if section == "BLOCKAGES":
                if line == "END BLOCKAGES":
                    finished = True
                    break
                match = re.fullmatch(r"- (LAYER (\S+)|PLACEMENT) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                if not match:
                    raise unparsed
                box = tuple(int(value) / scale for value in match.groups()[2:])
                if match.group(2):
                    layout["obstructions"].append((match.group(2), box))
                else:
                    layout["placement_blockages"].append(box)
                continue

            keyword = line.split()[0]
            if keyword in header:
                continue
            if keyword in skipped:
                section = keyword
            elif keyword == "UNITS":
                match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if not match:
                    raise unparsed
                scale = int(match.group(1))
            elif keyword == "DIEAREA":
                corners = re.findall(r"\( (-?\d+) (-?\d+) \)", line)
                if len(corners) != 2:
                    raise Failure(f"{path}:{line_number}: the die is not a rectangle, which this script does not read")
                layout["die"] = tuple(int(value) / scale for corner in corners for value in corner)
            elif keyword == "ROW":
                match = re.fullmatch(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", line)
                if not match:
                    raise unparsed
                x, y, sites, step = (int(value) for value in match.groups())
                layout["rows"].append((x / scale, y / scale, (x + sites * step) / scale))
            elif keyword == "PINS":
                section = "PINS"
            elif keyword == "BLOCKAGES":
                section = "BLOCKAGES"
            elif keyword in ("SPECIALNETS", "NETS", "END"):
                break
            else:
                raise unparsed
    if not finished:
        raise Failure(f"{path}: no BLOCKAGES section ahead of the nets, so the notch is unknown")
    for part, name in ((layout["die"], "DIEAREA"), (layout["rows"], "ROW"), (layout["pins"], "PINS")):
        if not part:
            raise Failure(f"{path}: no {name}")
    return layout


def parse_def_pin(text, scale):
    head = re.match(r"- (\S+) \+ NET \S+ (\+ SPECIAL )?\+ DIRECTION (\S+) \+ USE (\S+) ", text)
    places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    rest = re.sub(r"\+ (?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) \S+", "", text[head.end():] if head else "")
    rest = re.sub(r"\+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)", "", rest)
    if not head or len(places) != 1 or not shapes or rest.replace("+ PORT", "").strip() != ";":
        return None
    x, y, orient = places[0]
    if orient != "N":
        raise Failure(f"pin {head.group(1)} is placed {orient}, which this script does not read")
    boxes = []
    for layer, *corners in shapes:
        x0, y0, x1, y1 = (int(value) for value in corners)
        boxes.append((layer, (int(x) + x0) / scale, (int(y) + y0) / scale, (int(x) + x1) / scale, (int(y) + y1) / scale))
    return {"name": head.group(1), "direction": head.group(3), "use": head.group(4), "shapes": sorted(boxes)}


# Outline

def outline(layout, lef, lef_path):
    x0, y0, width, height = layout["die"]
    if (x0, y0) != (0, 0):
        raise Failure(f"the die starts at {point(x0, y0)}, not at the origin")
    if not (same(lef["size"][0], width) and same(lef["size"][1], height)):
        raise Failure(f"{lef_path}: SIZE {lef['size']} is not the die {width} by {height}")
    boxes = set(box for layer, box in layout["obstructions"])
    if len(boxes) != 1:
        raise Failure(f"expected one notch obstruction on every layer, found {sorted(boxes)}")
    notch_x, notch_y, right, top = boxes.pop()
    if not (same(right, width) and same(top, height)):
        raise Failure("the notch obstruction does not reach the die's north-east corner")

    row_height = min(b - a for a, b in zip(sorted(set(row[1] for row in layout["rows"])),
                                            sorted(set(row[1] for row in layout["rows"]))[1:]))
    ends = {}
    for x, y, end in layout["rows"]:
        left, right_end = ends.get(y, (x, end))
        ends[y] = (min(left, x), max(right_end, end))
    core_left = min(left for left, end in ends.values())
    core_right = max(end for left, end in ends.values())
    core_bottom = min(ends)
    core_top = max(ends) + row_height
    short = {y: end for y, (left, end) in ends.items() if end < core_right - TOLERANCE}
    if not short:
        raise Failure("no row is cut back for the notch")
    core_notch_x = max(short.values())
    core_notch_y = min(short)
    if any(y < core_notch_y for y in short) or len(set(short.values())) != 1:
        raise Failure("the rows beside the notch do not all end at one x")
    return {
        "width": width, "height": height, "notch_x": notch_x, "notch_y": notch_y,
        "core": (core_left, core_bottom, core_right, core_top), "core_notch": (core_notch_x, core_notch_y),
        "full_rows": sum(1 for y in ends if y < core_notch_y), "short_rows": len(short), "row_height": row_height,
    }


def outline_table(shape, run):
    width, height = shape["width"], shape["height"]
    notch_x, notch_y = shape["notch_x"], shape["notch_y"]
    left, bottom, right, top = shape["core"]
    core_notch_x, core_notch_y = shape["core_notch"]
    notch_area = (width - notch_x) * (height - notch_y)
    core_area = (right - left) * (top - bottom) - (right - core_notch_x) * (top - core_notch_y)
    rows = [
        ("bounding box (die)", point(0, 0), point(width, height),
         f"{number(width)} by {number(height)} um, {width * height:,.0f} um2"),
        ("notch", point(notch_x, notch_y), point(width, height),
         f"{number(width - notch_x)} by {number(height - notch_y)} um, "
         f"{100 * (width - notch_x) / width:.1f}% of the width and {100 * (height - notch_y) / height:.1f}% of the height"),
        ("die of the L", "", "", f"{width * height - notch_area:,.0f} um2, inner corner at {point(notch_x, notch_y)}"),
        ("core, full-width rows", point(left, bottom), point(right, core_notch_y),
         f"{shape['full_rows']} rows of {number(shape['row_height'])} um"),
        ("core, rows beside the notch", point(left, core_notch_y), point(core_notch_x, top), f"{shape['short_rows']} rows"),
        ("core of the L", "", "", f"{core_area:,.0f} um2, inner corner at {point(core_notch_x, core_notch_y)}, "
                                  f"{number(left)} um from every edge of the L"),
    ]
    return table(f"Outline and notch, {run}", ("part", "lower left (um)", "upper right (um)", "size"), rows)


# Pins

def compare_pins(lef, layout, lef_path, def_path):
    missing = sorted(set(layout["pins"]) ^ set(lef["pins"]))
    if missing:
        raise Failure(f"{lef_path} and {def_path} disagree on the ports: {', '.join(missing[:10])}")
    for name, pin in lef["pins"].items():
        theirs = layout["pins"][name]["shapes"]
        if len(pin["shapes"]) != len(theirs) or any(
                mine[0] != other[0] or not all(same(a, b) for a, b in zip(mine[1:], other[1:]))
                for mine, other in zip(sorted(pin["shapes"]), theirs)):
            raise Failure(f"{lef_path} and {def_path} disagree on the shapes of {name}")


def side_of(name, box, shape):
    layer, x0, y0, x1, y1 = box
    width, height, notch_x, notch_y = shape["width"], shape["height"], shape["notch_x"], shape["notch_y"]
    if same(x0, 0):
        return "west", (y0 + y1) / 2
    if same(y0, 0):
        return "south", (x0 + x1) / 2
    if same(x1, notch_x) and y0 >= notch_y - TOLERANCE:
        return "notch, vertical edge", (y0 + y1) / 2
    if same(y1, notch_y) and x0 >= notch_x - TOLERANCE:
        return "notch, horizontal edge", (x0 + x1) / 2
    if same(x1, width):
        return "east", (y0 + y1) / 2
    if same(y1, height):
        return "north", (x0 + x1) / 2
    raise Failure(f"port {name} at {point(x0, y0)} is on no edge of the L")


def signal_pins(lef, shape):
    pins = []
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise Failure(f"port {name} has {len(pin['shapes'])} shapes, where one is expected")
        side, position = side_of(name, pin["shapes"][0], shape)
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        stem, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        pins.append({"name": name, "stem": stem, "bit": bit, "side": side, "position": position,
                     "layer": pin["shapes"][0][0], "interface": interface_of(name, pin["use"])})
    return pins


def runs_along_edges(pins):
    """Pins in order along each edge, cut into runs of one bus with consecutive bits."""
    runs = []
    ordered = sorted(pins, key=lambda pin: (INTERFACES.index(pin["interface"]), SIDES.index(pin["side"]), pin["position"]))
    for pin in ordered:
        last = runs[-1] if runs else None
        if (last and last["pins"][-1]["bit"] is not None and pin["bit"] is not None
                and last["stem"] == pin["stem"] and last["side"] == pin["side"]):
            step = pin["bit"] - last["pins"][-1]["bit"]
            if abs(step) == 1 and last["step"] in (None, step):
                last["pins"].append(pin)
                last["step"] = step
                continue
        runs.append({"stem": pin["stem"], "side": pin["side"], "interface": pin["interface"], "step": None, "pins": [pin]})
    return runs


def pin_table(runs, supplies, run):
    rows = []
    previous = None
    for group in runs:
        first, last = group["pins"][0], group["pins"][-1]
        count = len(group["pins"])
        if first["bit"] is None:
            label = first["name"]
        elif count == 1:
            label = f"{group['stem']}[{first['bit']}]"
        else:
            label = f"{group['stem']}[{first['bit']}:{last['bit']}]"
        layers = ", ".join(sorted(set(pin["layer"] for pin in group["pins"])))
        pitch = number(abs(last["position"] - first["position"]) / (count - 1)) if count > 1 else ""
        interface = group["interface"] if group["interface"] != previous else ""
        previous = group["interface"]
        rows.append((interface, f"``{label}``", group["side"], layers, number(first["position"]),
                     number(last["position"]) if count > 1 else "", pitch))
    for net, stripes in supplies.items():
        centres = [stripe["centre"] for stripe in stripes]
        interface = "supplies" if previous != "supplies" else ""
        previous = "supplies"
        rows.append((interface, f"``{net}``", "M9 area", stripes[0]["layer"], number(centres[0]), number(centres[-1]),
                     pitch_text(centres)))
    return table(f"Pins by interface, {run}",
                 ("interface", "port", "side", "layers", "first (um)", "last (um)", "pitch (um)"), rows)


def side_table(pins, supplies, shape, run):
    lines = {"west": "x = 0", "south": "y = 0", "east": f"x = {number(shape['width'])}",
             "north": f"y = {number(shape['height'])}",
             "notch, vertical edge": f"x = {number(shape['notch_x'])}",
             "notch, horizontal edge": f"y = {number(shape['notch_y'])}"}
    rows = []
    for side in SIDES:
        members = [pin for pin in pins if pin["side"] == side]
        if not members:
            continue
        positions = [pin["position"] for pin in members]
        rows.append((side, lines[side], ", ".join(sorted(set(pin["layer"] for pin in members))), str(len(members)),
                     f"{number(min(positions))} to {number(max(positions))}"))
    layers = sorted(set(stripe["layer"] for stripes in supplies.values() for stripe in stripes))
    rows.append(("M9 area", "over the L", ", ".join(layers), str(len(supplies)), ""))
    return table(f"Pins by side, {run}", ("side", "edge", "layers", "pins", "first to last (um)"), rows)


# Supplies

def supply_stripes(lef, shape):
    supplies = {}
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        stripes = []
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if x1 - x0 >= y1 - y0:
                raise Failure(f"supply pin {name} has a shape that is not a vertical stripe at {point(x0, y0)}")
            stripes.append({"layer": layer, "centre": (x0 + x1) / 2, "width": x1 - x0, "bottom": y0, "top": y1})
        supplies[name] = sorted(stripes, key=lambda stripe: stripe["centre"])
    for rail in RAILS:
        if rail not in supplies:
            raise Failure(f"the abstract has no supply pin {rail}")
    return supplies


def pitch_text(centres):
    steps = [b - a for a, b in zip(centres, centres[1:])]
    if not steps:
        return ""
    if all(same(step, steps[0]) for step in steps):
        return number(steps[0])
    return f"{number(min(steps))} to {number(max(steps))}"


def supply_table(supplies, run):
    rows = []
    for net, stripes in supplies.items():
        centres = [stripe["centre"] for stripe in stripes]
        widths = sorted(set(number(stripe["width"]) for stripe in stripes))
        spans = {}
        for stripe in stripes:
            key = (stripe["bottom"], stripe["top"])
            spans[key] = spans.get(key, 0) + 1
        span_text = ", ".join(f"{number(bottom)} to {number(top)} ({count})" for (bottom, top), count in sorted(spans.items()))
        rows.append((f"``{net}``", ", ".join(sorted(set(stripe["layer"] for stripe in stripes))), str(len(stripes)),
                     ", ".join(widths), pitch_text(centres), ", ".join(number(centre) for centre in centres), span_text))
    return table(f"Supply pins, {run}",
                 ("net", "layer", "stripes", "width (um)", "pitch (um)", "x of the centres (um)", "y span (um, stripes)"),
                 rows)


# Sign-off report

def check_of(report, name):
    checks = report.get("checks")
    if not isinstance(checks, dict):
        raise Failure("report.json has no checks")
    if name not in checks:
        raise Failure(f"report.json has no check '{name}'")
    return checks[name]


def figure(report, check, name):
    figures = check_of(report, check).get("figures") or {}
    if name not in figures:
        raise Failure(f"report.json: check '{check}' has no figure '{name}'")
    value = figures[name].get("value") if isinstance(figures[name], dict) else None
    if not isinstance(value, (int, float)):
        raise Failure(f"report.json: figure '{name}' of check '{check}' has no number")
    return value


def item(report, check, name, pattern):
    for entry in check_of(report, check).get("items") or []:
        if entry.get("name") == name:
            match = re.search(pattern, entry.get("text", ""))
            if not match:
                raise Failure(f"report.json: item '{name}' of check '{check}' reads '{entry.get('text')}', "
                              f"which this script cannot parse")
            return match, entry.get("status")
    raise Failure(f"report.json: check '{check}' has no item '{name}'")


def read_log_value(path, label):
    match = re.search(rf"^{re.escape(label)}\s*:\s*([-+\d.eE]+)", read_text(path), re.M)
    if not match:
        raise Failure(f"{path}: no line '{label}'")
    return float(match.group(1))


def power_table(report, signoff_dir, run):
    total = figure(report, "power", "power_mw")
    macros = figure(report, "power", "macro_power_mw")
    clock = figure(report, "power", "clock_power_mw")
    leakage = figure(report, "power", "leakage_power_mw")
    workload, _ = item(report, "power", "total", r"mW on the run (\S+), mode (\w+), corner (\w+)")
    macro_masters = set()
    for entry in check_of(report, "macros").get("items") or []:
        match = re.fullmatch(r"lef/(\S+)", entry.get("name", ""))
        if match:
            macro_masters.add(match.group(1))
    if not macro_masters:
        raise Failure("report.json: check 'macros' names no macro (items lef/NAME)")

    path = os.path.join(signoff_dir, "power", "instances.tsv")
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path}: unexpected header")
    summed = 0.0
    liberty = []
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            value = float(fields[5]) * 1e3
        except (IndexError, ValueError):
            raise Failure(f"{path}:{line_number}: unparsed line '{line}'")
        summed += value
        if fields[1] in macro_masters:
            liberty.append(value)
    if not liberty:
        raise Failure(f"{path}: no instance of {', '.join(sorted(macro_masters))}")
    cells = total - macros
    added = total - summed
    if abs(summed - sum(liberty) - cells) > 0.1:
        raise Failure(f"{path}: cells sum to {summed - sum(liberty):.2f} mW, the report gives {cells:.2f} mW")
    supply = read_log_value(os.path.join(signoff_dir, "ir", "VDD.log"), "Supply voltage")
    rows = [
        (f"total, as signed off (bench run {workload.group(1)}, {workload.group(2)}, {workload.group(3)})",
         f"{total:.2f} mW"),
        ("cells", f"{cells:.2f} mW"),
        ("macros, as signed off", f"{macros:.2f} mW"),
        (f"macros by their Liberty ({len(liberty)} macros, {sum(liberty) / len(liberty):.2f} mW each)",
         f"{sum(liberty):.2f} mW"),
        ("added to the macros by the sign-off limits", f"{added:.2f} mW"),
        ("total with the macros at their Liberty power", f"{summed:.2f} mW"),
        ("clock network, part of the total", f"{clock:.2f} mW"),
        ("leakage, part of the total", f"{leakage:.2f} mW"),
        (f"current per rail at {number(supply)} V, with the Liberty macro power", f"{summed / supply:.0f} mA"),
    ]
    return table(f"Power at the RGBA8 workload, {run}", ("figure", "value"), rows)


def ir_table(report, signoff_dir, run):
    notes = " ".join(check_of(report, "ir").get("notes") or [])
    rows = []
    for rail in RAILS:
        match, status = item(report, "ir", f"drop/{rail}",
                             r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")
        feed = re.search(rf"{rail} over its (\d+) pin shapes on (\w+)", notes)
        if not feed:
            raise Failure(f"report.json: the notes of check 'ir' do not say how {rail} is fed")
        log = os.path.join(signoff_dir, "ir", f"{rail}.log")
        average = read_log_value(log, "Average IR drop") * 1e3
        fed_power = read_log_value(log, "Total power") * 1e3
        rows.append((rail, match.group(3), f"{float(match.group(1)):.2f}% (at most {match.group(2)}%)",
                     f"``{match.group(4)}`` {point(float(match.group(5)), float(match.group(6)))}",
                     f"{average:.1f}", f"{fed_power:.1f}", f"{feed.group(1)} pins on {feed.group(2)}", status))
    return table(f"Static IR drop per rail, {run}",
                 ("rail", "worst (mV)", "share of the supply", "worst instance and place (um)", "average (mV)",
                  "power (mW)", "fed at", "status"), rows)


def clock_table(report, run):
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            arrivals = [figure(report, "clocks", f"clock_arrival_{clock}_{mode}_{corner}_ns") * 1e3 for mode in MODES]
            match, status = item(report, "clocks", f"port_skew/func/{corner}/{clock}",
                                 r"([\d.]+) ns \(at most ([\d.]+)\).*; (\d+) of (\d+) port registers over")
            for mode in MODES[1:]:
                item(report, "clocks", f"port_skew/{mode}/{corner}/{clock}", r"port registers over")
            rows.append((f"``{clock}``", corner, *(f"{arrival:.1f}" for arrival in arrivals),
                         f"{float(match.group(1)) * 1e3:.1f}", f"{float(match.group(2)) * 1e3:.1f}",
                         match.group(4), status))
    return table(f"Clock arrival at the port registers, {run}",
                 ("clock", "corner", *(f"mean arrival, {mode} (ps)" for mode in MODES),
                  "farthest port register from the mean (ps)", "limit (ps)", "port registers", "status"), rows)


def tree_table(report, run):
    slew, slew_status = item(report, "clocks", "slew/func/TT", r"([\d.]+) ps \(at most ([\d.]+)\)")
    rows = [
        ("``clock_latency_ns``", "clock latency", f"{figure(report, 'clocks', 'clock_latency_ns') * 1e3:.1f} ps"),
        ("``clock_skew_ns``", "clock skew", f"{figure(report, 'clocks', 'clock_skew_ns') * 1e3:.1f} ps"),
        ("``port_skew_ns``", "port register skew, farthest from the mean at any corner",
         f"{figure(report, 'clocks', 'port_skew_ns') * 1e3:.1f} ps"),
        ("``clock_slew_ps``", f"clock pin slew at TT (at most {slew.group(2)} ps, {slew_status})",
         f"{figure(report, 'clocks', 'clock_slew_ps'):.1f} ps"),
    ]
    return table(f"Clock figures of the clocks check, {run}", ("figure", "meaning", "value"), rows)


def slack_table(report, run):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            cells = [mode, corner]
            for kind in ("setup", "hold"):
                slack = figure(report, "slack", f"{kind}_slack_{mode}_{corner}_ns") * 1e3
                match, status = item(report, "slack", f"{kind}/{mode}/{corner}", r"ns \(at least [-\d.]+\)(.*)")
                misses = re.search(r"(\d+) of (\d+) endpoints miss", match.group(1))
                if status != "pass" and not misses:
                    raise Failure(f"report.json: item '{kind}/{mode}/{corner}' fails without a count of endpoints")
                cells += [f"{slack:+.1f}", misses.group(1) if misses else "0"]
            rows.append(tuple(cells))
    return table(f"Worst slack by mode and corner, {run}",
                 ("mode", "corner", "setup (ps)", "setup endpoints missed", "hold (ps)", "hold endpoints missed"), rows)


# Output

def table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + list(rows):
        for index, cell in enumerate(row):
            text = str(cell)
            lines.append(("   * -" if index == 0 else "     -") + (f" {text}" if text else ""))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Integration tables from a build folder and its sign-off report")
    parser.add_argument("build", help="build folder, holding final.def, views/ and signoff/")
    parser.add_argument("run", help="name of the run, as the run table gives it")
    parser.add_argument("-o", "--output", help="file to write, only once every table is made")
    parser.add_argument("--configuration", default=DESIGN,
                        help="sign-off configuration whose run is read, under signoff/ of the build folder")
    arguments = parser.parse_args()

    build = arguments.build
    run = arguments.run
    def_path = os.path.join(build, "final.def")
    lef_path = os.path.join(build, "views", f"{DESIGN}.lef")
    signoff_dir = os.path.join(build, "signoff", arguments.configuration)
    report_path = os.path.join(signoff_dir, "report.json")
    try:
        try:
            report = json.loads(read_text(report_path))
        except json.JSONDecodeError as error:
            raise Failure(f"{report_path}: {error}")
        lef = read_lef(lef_path)
        layout = read_def(def_path)
        compare_pins(lef, layout, lef_path, def_path)
        shape = outline(layout, lef, lef_path)
        pins = signal_pins(lef, shape)
        supplies = supply_stripes(lef, shape)
        verdict = report.get("verdict")
        if verdict not in ("PASS", "OPEN", "FAIL", "PARTIAL", "ERROR"):
            raise Failure(f"{report_path}: no verdict")

        lead = (f"These tables were generated by flow/integration_figures.py from {run}, whose sign-off verdict "
                f"was {verdict}. Coordinates are in um from the south-west corner of the bounding box. Along the "
                f"west edge and the notch's vertical edge a pin's position is its y, and along the south edge and "
                f"the notch's horizontal edge its x. A bus row ``name[a:b]`` runs from bit a at the first position "
                f"to bit b at the last, and its pitch is the mean over the run.")
        parts = [
            textwrap.fill(lead, width=79) + "\n",
            outline_table(shape, run),
            side_table(pins, supplies, shape, run),
            pin_table(runs_along_edges(pins), supplies, run),
            supply_table(supplies, run),
            power_table(report, signoff_dir, run),
            ir_table(report, signoff_dir, run),
            clock_table(report, run),
            tree_table(report, run),
            slack_table(report, run),
        ]
    except Failure as error:
        print(f"integration_figures: {error}", file=sys.stderr)
        return 1

    text = "\n".join(parts)
    if arguments.output:
        with open(arguments.output + ".new", "w") as handle:
            handle.write(text)
        os.replace(arguments.output + ".new", arguments.output)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
