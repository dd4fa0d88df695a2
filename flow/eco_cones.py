#!/usr/bin/env python3
"""Fan-in cones of an ECO's changed outputs and registers, from a synthesized netlist.

A cone runs back from an output port or a register's D pin through the
combinational cells until it reaches a register output or an input port.
Cell and net names differ between a netlist and the routed database, but
register and port names match, so each cone's leaves are named by register
pin or port and the ECO script finds their nets in the database. The result
is a Tcl file of lists for that script.
"""

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(?:\s*\[\d+\])?"


def read_directions(lef_paths):
    """Pin directions of every cell in the LEF files."""
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not directions:
        sys.exit("eco cones: no cell in the LEF files")
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        name, _, rest = text.partition(" ")
        return (name[1:] + rest.replace(" ", "")).strip()
    return text.replace(" ", "")


def read_netlist(path, directions):
    """Cells with their pins, and the net aliases of assign statements."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");") + 2:]

    cells = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "endmodule")):
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
            if not match:
                sys.exit(f"eco cones: unread statement: {statement[:80]}")
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            sys.exit(f"eco cones: unread statement: {statement[:80]}")
        master, name, connections = match.groups()
        if master not in directions:
            sys.exit(f"eco cones: cell {master} of {name} is in no LEF")
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r"|\d+'[bh][0-9a-fA-F]+)?\s*\)", connections):
            if net:
                pins[pin] = net_name(net)
        for pin in pins:
            if pin not in directions[master]:
                sys.exit(f"eco cones: {master} has no pin {pin} ({name})")
        cells[name] = (master, pins)
    return cells, aliases


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output", help="Tcl file to write")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--port", action="append", default=[], help="output port bit whose cone changed")
    parser.add_argument("--register", action="append", default=[], help="register whose D cone changed")
    args = parser.parse_args()
    if not args.port and not args.register:
        sys.exit("eco cones: no changed output or register named")

    directions = read_directions(args.lef)
    cells, aliases = read_netlist(args.netlist, directions)

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if directions[master][pin] == "OUTPUT":
                drivers[resolve(net, aliases)] = (name, pin)

    # Walk back from each changed point to registers and input ports
    cone = []
    in_cone = set()
    leaves = {}
    starts = []
    for port in args.port:
        starts.append(("port", port, resolve(port, aliases)))
    for register in args.register:
        if register not in cells or not SEQUENTIAL.match(cells[register][0]):
            sys.exit(f"eco cones: no register {register} in the netlist")
        starts.append(("register", register, resolve(cells[register][1]["D"], aliases)))
    pending = [start[2] for start in starts]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net not in drivers:
            leaves[net] = ("port", net)
            continue
        name, pin = drivers[net]
        master, pins = cells[name]
        if SEQUENTIAL.match(master):
            leaves[net] = ("register", name, pin)
            continue
        if name not in in_cone:
            in_cone.add(name)
            cone.append(name)
        for input_pin, input_net in pins.items():
            if directions[master][input_pin] == "INPUT":
                pending.append(resolve(input_net, aliases))

    # Tcl lists: cells with pins on cone net numbers, leaves, starts
    numbers = {}
    for name in sorted(cone):
        for pin, net in sorted(cells[name][1].items()):
            numbers.setdefault(resolve(net, aliases), len(numbers))
    for start in starts:
        numbers.setdefault(start[2], len(numbers))
    with open(args.output, "w") as out:
        out.write(f"# Generated by flow/eco_cones.py from {args.netlist}\n")
        out.write("set cone_cells {\n")
        for name in sorted(cone):
            master, pins = cells[name]
            pin_list = " ".join(f"{pin} {numbers[resolve(net, aliases)]}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{{{name}}} {master} {{{pin_list}}}}}\n")
        out.write("}\nset cone_leaves {\n")
        for net, leaf in sorted(leaves.items(), key=lambda item: numbers[item[0]]):
            if leaf[0] == "register":
                # The database keeps a cell name's brackets escaped
                name = leaf[1].replace("[", "\\[").replace("]", "\\]")
                out.write(f"  {{{numbers[net]} register {{{name}}} {leaf[2]}}}\n")
            else:
                out.write(f"  {{{numbers[net]} port {{{leaf[1]}}} {{}}}}\n")
        out.write("}\nset cone_starts {\n")
        for kind, name, net in starts:
            out.write(f"  {{{kind} {{{name}}} {numbers[net]}}}\n")
        out.write("}\n")
    print(f"eco cones: {len(cone)} cells, {len(leaves)} leaves, {len(starts)} changed points")


if __name__ == "__main__":
    main()
