#!/usr/bin/env python3
"""Writes the element vectors and the slot mapping table in tests/cases from the reference model."""

import argparse
import random
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import genzano_lfc_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
ELEMENTS_FILE = CASES / "elements.hex"
MAPPING_FILE = CASES / "mapping.txt"

SEED = 7
RANDOM_ELEMENTS = 8
RANDOM_FIELDS = 8
RANDOM_WIDE_NORMALIZED = 48

Operation = model.Operation


# Field values for each lane kind

def wide_specials(bits):
    top = 1 << (bits - 1)
    full = (1 << bits) - 1
    values = [0, 1, 2, 3, top - 2, top - 1, top, top + 1, top + 2, full - 1, full,
              full // 3, 2 * (full // 3), top >> 1, top | (top >> 1), (top >> 1) + 1]
    return list(dict.fromkeys(values))


FP16_SPECIALS = [
    0x0000, 0x8000,                          # zeros
    0x0001, 0x8001, 0x03FF, 0x83FF, 0x0200,  # denormals
    0x0400, 0x8400, 0x7BFF, 0xFBFF,          # normal limits
    0x3C00, 0xBC00, 0x3555, 0x3BFF, 0x3C01,  # around one
    0x7C00, 0xFC00,                          # infinities
    0x7E00, 0xFE00, 0x7E01, 0x7FFF, 0xFFFF,  # quiet NaNs
    0x7C01, 0xFC01, 0x7D55, 0x7DFF,          # signaling NaNs
]

FP11_SPECIALS = [
    0x000, 0x001, 0x020, 0x03F,              # zero, denormals
    0x040, 0x7BF, 0x3C0, 0x3BF, 0x3C1,       # normal limits, around one
    0x7C0,                                   # infinity
    0x7E0, 0x7E1, 0x7FF,                     # quiet NaNs
    0x7C1, 0x7DF, 0x7D5,                     # signaling NaNs
]

FP10_SPECIALS = [
    0x000, 0x001, 0x010, 0x01F,
    0x020, 0x3DF, 0x1E0, 0x1DF, 0x1E1,
    0x3E0,
    0x3F0, 0x3F1, 0x3FF,
    0x3E1, 0x3EF, 0x3EA,
]

PASS_SPECIALS = [
    0x00000000, 0x00000001, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF, 0x3F800000, 0xBF800000,
    0x7F800000, 0xFF800000, 0x7F800001, 0xFFBFFFFF, 0x7FC00000, 0x807FFFFF, 0x00800000, 0x12345678,
]

RGB9E5_MANTISSAS = [0, 1, 2, 255, 256, 510, 511]
RGB9E5_EXPONENTS = [0, 1, 14, 15, 16, 30, 31]


def field_values(operation, bits, generator):
    """Values for one lane kind and whether they are every code of the field."""
    if (operation in (Operation.UNORM, Operation.SNORM) and bits <= 10) or bits == 2:
        return list(range(1 << bits)), True
    if operation == Operation.FP16:
        specials = FP16_SPECIALS
    elif operation == Operation.FP11:
        specials = FP11_SPECIALS
    elif operation == Operation.FP10:
        specials = FP10_SPECIALS
    elif bits == 32:
        specials = PASS_SPECIALS
    else:
        specials = wide_specials(bits)
    count = RANDOM_WIDE_NORMALIZED if operation in (Operation.UNORM, Operation.SNORM) else RANDOM_FIELDS
    return specials + [generator.getrandbits(bits) for _ in range(count)], False


# Elements of one format

def pack_element(info, fields, shared_exponent=0):
    element = 0
    for component, value in enumerate(fields):
        low, width = model.LAYOUT_SHAPES[info.layout].fields[component]
        element |= (value & ((1 << width) - 1)) << low
    if info.layout == model.Layout.RGB9E5:
        element |= shared_exponent << model.SHARED_EXPONENT_LOW
    return element


def rgb9e5_elements(info, generator):
    mantissas = RGB9E5_MANTISSAS + [generator.getrandbits(9) for _ in range(3)]
    elements = []
    for exponent in RGB9E5_EXPONENTS:
        for row in range(len(mantissas)):
            fields = [mantissas[(row + component) % len(mantissas)] for component in range(3)]
            elements.append(pack_element(info, fields, exponent))
    return elements


def component_elements(info, generator):
    """Rows in which every component steps through its own kind's values."""
    groups = {}
    for component in range(info.components):
        operation, _ = model.lane_kind(info.layout, info.number_type, component)
        bits = model.LAYOUT_SHAPES[info.layout].fields[component][1]
        groups.setdefault((operation, bits), []).append(component)

    plans = []
    for (operation, bits), members in groups.items():
        values, exhaustive = field_values(operation, bits, generator)
        rows = -(-len(values) // len(members)) if exhaustive else len(values)
        plans.append((members, values, exhaustive, rows))

    row_count = max(rows for _, _, _, rows in plans)
    elements = []
    for row in range(row_count):
        fields = [0] * info.components
        for members, values, exhaustive, _ in plans:
            for position, component in enumerate(members):
                if exhaustive:
                    index = row * len(members) + position
                else:
                    index = row + position
                fields[component] = values[index % len(values)]
        elements.append(pack_element(info, fields))
    return elements


def format_elements(info, generator):
    if not info.assigned:
        return [0x00000000, 0xFFFFFFFF, generator.getrandbits(32)]
    elements = [0]
    if info.layout == model.Layout.RGB9E5:
        elements += rgb9e5_elements(info, generator)
    else:
        elements += component_elements(info, generator)
    elements += [generator.getrandbits(8 * info.element_bytes) for _ in range(RANDOM_ELEMENTS)]
    return elements


# File texts

def vector_line(code, element, values):
    results = 0
    for component, value in enumerate(values):
        results |= value << (32 * component)
    return f"{code:02x}{element:032x}{results:032x}"


def elements_text():
    generator = random.Random(SEED)
    lines = ["// Generated by model/generate_cases.py; do not edit"]
    for info in model.FORMATS:
        for element in format_elements(info, generator):
            lines.append(vector_line(info.code, element, model.source_values(info.code, element)))
    lines.append("ff" + "0" * 64)
    return "\n".join(lines) + "\n"


def thread_range(threads):
    return f"{threads.start}-{threads.stop - 1}"


def mapping_text():
    lines = [
        "Slot memory mapping, generated by model/generate_cases.py from the reference model; do not edit.",
        "",
        "Component c of thread t goes to lane 2 * (p xor g(c)) + (t & 1), where p = (t mod 16) / 2 is the",
        "thread pair within its half and g = 0, 4, 2, 6 for c = 0 to 3. Lanes 2m and 2m+1 write macro m, the",
        "even thread in bits 31:0 and the odd one in bits 63:32, at address {s, c, h} = 8s + 2c + h for slot s",
        "and half h. Each table shows sector 0, phase 0. Later phases hold the threads listed under the table",
        "and use the same rule. Unassigned codes take one phase of 8 threads and store nothing.",
    ]
    shown = set()
    for info in model.FORMATS:
        if not info.assigned or info.layout in shown:
            continue
        shown.add(info.layout)
        by_lane = {word.lane: word for word in model.phase_placements(info.code, 0, 0, 0)}
        lines += [
            "",
            f"{info.layout.name}: {info.element_bytes}-byte element, {info.components} component"
            f"{'s' if info.components > 1 else ''}, {info.phases} phase{'s' if info.phases > 1 else ''}"
            f" per sector, {info.threads_per_phase} threads per phase",
            "",
            "  lane  thread  component  macro  bits   address",
        ]
        for lane in range(model.LANES):
            word = by_lane.get(lane)
            if word is None:
                lines.append(f"  {lane:4}  {'-':>6}  {'-':>9}  {'-':>5}  {'-':5}  -")
                continue
            bits = "63:32" if word.word_low_bit else "31:0"
            lines.append(f"  {lane:4}  {word.thread:6}  {word.component:9}  {word.macro:5}  {bits:5}  "
                         f"{{s, {word.component}, {word.half}}}")
        plans = [plan for sector in range(info.sectors) for plan in model.phase_plan(info.code, sector)]
        items = [f"{plan.sector}.{plan.phase} threads {thread_range(plan.threads)}" for plan in plans]
        lines.append("  sector.phase:")
        for start in range(0, len(items), 6):
            lines.append("    " + ", ".join(items[start:start + 6]))
    return "\n".join(lines) + "\n"


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write tests/cases from the Genzano-LFC reference model")
    parser.add_argument("--verify", action="store_true",
                        help="regenerate in memory and fail if the files in tests/cases differ")
    options = parser.parse_args(arguments)

    texts = {ELEMENTS_FILE: elements_text(), MAPPING_FILE: mapping_text()}

    if options.verify:
        stale = 0
        for path, text in texts.items():
            name = path.relative_to(ROOT)
            fresh = text.splitlines()
            if not path.is_file():
                print(f"{name}: missing")
                stale += 1
                continue
            committed = path.read_text().splitlines()
            if committed == fresh:
                print(f"{name}: {len(fresh)} lines, matches a fresh run")
                continue
            line = next((number for number, (old, new) in enumerate(zip(committed, fresh), 1) if old != new),
                        min(len(committed), len(fresh)) + 1)
            print(f"{name}: differs from a fresh run at line {line}")
            stale += 1
        print("VERIFY FAIL" if stale else "VERIFY PASS")
        return 1 if stale else 0

    CASES.mkdir(parents=True, exist_ok=True)
    for path, text in texts.items():
        path.write_text(text)
        print(f"wrote {path.relative_to(ROOT)} ({len(text.splitlines())} lines)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
