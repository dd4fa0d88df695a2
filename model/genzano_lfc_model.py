#!/usr/bin/env python3
"""Bit-exact transaction-level reference model of Genzano-LFC."""

import argparse
import enum
import struct
import sys
from dataclasses import dataclass, field
from fractions import Fraction

# Sizes
LANES = 16
SLOTS = 16
MACROS = 8
THREADS = 32
HALF_THREADS = 16
SECTOR_BYTES = 32
MAX_SECTORS = 16

FLOAT_ONE = 0x3F800000
INTEGER_ONE = 0x00000001

# Macro offset g(c) of source component c
COMPONENT_OFFSET = (0, 4, 2, 6)

# Swizzle selects
SELECT_ZERO = 4
SELECT_ONE = 5
SELECT_RESERVED = 6
SELECT_NONE = 7

# Error counters, in register order
ERROR_DESC_BUSY = 0
ERROR_SECTOR_IDLE = 1
ERROR_SECTOR_UNEXPECTED = 2
ERROR_SECTOR_DUPLICATE = 3
ERROR_FORMAT_DISABLED = 4
ERROR_NAMES = ("desc_busy", "sector_idle", "sector_unexpected", "sector_duplicate", "format_disabled")
COUNTER_MAXIMUM = 0xFFFF

ASSIGNED_FORMATS = 0x0000_1777_FFFF_FFFF
FORMAT_ENABLE_RESET = ASSIGNED_FORMATS


class Layout(enum.IntEnum):
    R8 = 0
    RG8 = 1
    RGBA8 = 2
    R16 = 3
    RG16 = 4
    RGBA16 = 5
    RGB10A2 = 6
    R32 = 7
    RG32 = 8
    RGBA32 = 9
    R11G11B10 = 10
    RGB9E5 = 11


class NumberType(enum.IntEnum):
    UNORM = 0
    SNORM = 1
    UINT = 2
    SINT = 3
    FLOAT = 4


class Operation(enum.IntEnum):
    PASS = 0
    UNORM = 1
    SNORM = 2
    SINT = 3
    FP16 = 4
    FP11 = 5
    FP10 = 6
    E5 = 7


class LaneWidth(enum.IntEnum):
    WIDTH_2 = 0
    WIDTH_8 = 1
    WIDTH_10 = 2
    WIDTH_16 = 3


WIDTH_BITS = {LaneWidth.WIDTH_2: 2, LaneWidth.WIDTH_8: 8, LaneWidth.WIDTH_10: 10, LaneWidth.WIDTH_16: 16}


@dataclass(frozen=True)
class LayoutShape:
    element_bytes: int
    fields: tuple
    phases: int

    @property
    def components(self):
        return len(self.fields)


# Component fields as (lowest bit, width) inside the little-endian element
LAYOUT_SHAPES = {
    Layout.R8: LayoutShape(1, ((0, 8),), 2),
    Layout.RG8: LayoutShape(2, ((0, 8), (8, 8)), 2),
    Layout.RGBA8: LayoutShape(4, ((0, 8), (8, 8), (16, 8), (24, 8)), 2),
    Layout.R16: LayoutShape(2, ((0, 16),), 1),
    Layout.RG16: LayoutShape(4, ((0, 16), (16, 16)), 1),
    Layout.RGBA16: LayoutShape(8, ((0, 16), (16, 16), (32, 16), (48, 16)), 1),
    Layout.RGB10A2: LayoutShape(4, ((0, 10), (10, 10), (20, 10), (30, 2)), 2),
    Layout.R32: LayoutShape(4, ((0, 32),), 1),
    Layout.RG32: LayoutShape(8, ((0, 32), (32, 32)), 1),
    Layout.RGBA32: LayoutShape(16, ((0, 32), (32, 32), (64, 32), (96, 32)), 1),
    Layout.R11G11B10: LayoutShape(4, ((0, 11), (11, 11), (22, 10)), 2),
    Layout.RGB9E5: LayoutShape(4, ((0, 9), (9, 9), (18, 9)), 2),
}
SHARED_EXPONENT_LOW = 27
SHARED_EXPONENT_BITS = 5


@dataclass(frozen=True)
class FormatInfo:
    code: int
    assigned: bool
    layout: Layout
    number_type: NumberType
    element_bytes: int
    components: int
    phases: int

    @property
    def name(self):
        if not self.assigned:
            return f"UNASSIGNED_{self.code:02X}"
        return f"{self.layout.name}_{self.number_type.name}"

    @property
    def threads_per_sector(self):
        return SECTOR_BYTES // self.element_bytes

    @property
    def threads_per_phase(self):
        return self.threads_per_sector // self.phases

    @property
    def sectors(self):
        return self.element_bytes


def _build_format_table():
    assignments = {}

    # 0x00-0x1B: four integer-normalized types per layout
    normalized_layouts = (Layout.R8, Layout.RG8, Layout.RGBA8, Layout.R16, Layout.RG16, Layout.RGBA16,
                          Layout.RGB10A2)
    normalized_types = (NumberType.UNORM, NumberType.SNORM, NumberType.UINT, NumberType.SINT)
    for layout_index, layout in enumerate(normalized_layouts):
        for type_index, number_type in enumerate(normalized_types):
            assignments[4 * layout_index + type_index] = (layout, number_type)

    # 0x1C-0x1F: half and packed floats
    assignments[0x1C] = (Layout.R16, NumberType.FLOAT)
    assignments[0x1D] = (Layout.RG16, NumberType.FLOAT)
    assignments[0x1E] = (Layout.RGBA16, NumberType.FLOAT)
    assignments[0x1F] = (Layout.R11G11B10, NumberType.FLOAT)

    # 0x20-0x2A: 32-bit components
    wide_types = (NumberType.UINT, NumberType.SINT, NumberType.FLOAT)
    for base, layout in ((0x20, Layout.R32), (0x24, Layout.RG32), (0x28, Layout.RGBA32)):
        for type_index, number_type in enumerate(wide_types):
            assignments[base + type_index] = (layout, number_type)

    assignments[0x2C] = (Layout.RGB9E5, NumberType.FLOAT)

    table = []
    for code in range(64):
        if code in assignments:
            layout, number_type = assignments[code]
            shape = LAYOUT_SHAPES[layout]
            table.append(FormatInfo(code, True, layout, number_type, shape.element_bytes, shape.components,
                                    shape.phases))
        else:
            # Disabled format: 4-byte element, one component, one phase
            table.append(FormatInfo(code, False, Layout.R32, NumberType.UINT, 4, 1, 1))
    return tuple(table)


FORMATS = _build_format_table()


def format_info(code):
    return FORMATS[code & 0x3F]


def format_enabled(code, format_enable=FORMAT_ENABLE_RESET):
    info = format_info(code)
    return info.assigned and bool((format_enable >> info.code) & 1)


def one_value(info):
    if info.number_type in (NumberType.UINT, NumberType.SINT):
        return INTEGER_ONE
    return FLOAT_ONE


# FP32 encoding

def _shifted(value, places):
    return value << places if places > 0 else value


def fraction_to_float32(value):
    """Round an exact rational to FP32, nearest even, denormals kept, overflow to infinity."""
    value = Fraction(value)
    if value == 0:
        return 0x00000000
    sign = 0x80000000 if value < 0 else 0
    numerator = abs(value.numerator)
    denominator = value.denominator

    # 2^exponent <= magnitude < 2^(exponent + 1), clamped to the denormal range
    exponent = numerator.bit_length() - denominator.bit_length()
    if _shifted(numerator, -exponent) < _shifted(denominator, exponent):
        exponent -= 1
    exponent = max(exponent, -126)

    # Quotient in units of the last place, remainder decides the rounding
    divisor = _shifted(denominator, exponent - 23)
    significand, remainder = divmod(_shifted(numerator, 23 - exponent), divisor)
    if 2 * remainder > divisor or (2 * remainder == divisor and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1

    if significand < 1 << 23:
        return sign | significand
    biased = exponent + 127
    if biased >= 255:
        return sign | 0x7F800000
    return sign | (biased << 23) | (significand & 0x7FFFFF)


def float32_to_fraction(word):
    """Exact value of a finite FP32 word."""
    exponent = (word >> 23) & 0xFF
    mantissa = word & 0x7FFFFF
    if exponent == 0xFF:
        raise ValueError(f"not finite: {word:08x}")
    if exponent == 0:
        magnitude = Fraction(mantissa) * Fraction(2) ** -149
    else:
        magnitude = Fraction((1 << 23) | mantissa) * Fraction(2) ** (exponent - 150)
    return -magnitude if word >> 31 else magnitude


# Component conversions

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unorm_to_float32(field_value, bits):
    return fraction_to_float32(Fraction(field_value, (1 << bits) - 1))


def snorm_to_float32(field_value, bits):
    signed = sign_extend(field_value, bits)
    if signed == -(1 << (bits - 1)):
        return 0xBF800000
    return fraction_to_float32(Fraction(signed, (1 << (bits - 1)) - 1))


def sint_to_register(field_value, bits):
    return sign_extend(field_value, bits) & 0xFFFFFFFF


def small_float_to_float32(bits_value, exponent_bits, mantissa_bits, signed):
    mantissa = bits_value & ((1 << mantissa_bits) - 1)
    exponent = (bits_value >> mantissa_bits) & ((1 << exponent_bits) - 1)
    negative = signed and bool((bits_value >> (mantissa_bits + exponent_bits)) & 1)
    sign = 0x80000000 if negative else 0

    # Inf and NaN: payload kept under a forced quiet bit
    if exponent == (1 << exponent_bits) - 1:
        if mantissa == 0:
            return sign | 0x7F800000
        return sign | 0x7F800000 | (1 << 22) | (mantissa << (23 - mantissa_bits))

    bias = (1 << (exponent_bits - 1)) - 1
    if exponent == 0:
        magnitude = Fraction(mantissa, 1 << mantissa_bits) * Fraction(2) ** (1 - bias)
    else:
        magnitude = Fraction((1 << mantissa_bits) | mantissa, 1 << mantissa_bits) * Fraction(2) ** (exponent - bias)
    if magnitude == 0:
        return sign
    result = fraction_to_float32(-magnitude if negative else magnitude)
    if float32_to_fraction(result) != (-magnitude if negative else magnitude):
        raise ArithmeticError(f"inexact small float {bits_value:x}")
    return result


def fp16_to_float32(half):
    return small_float_to_float32(half & 0xFFFF, 5, 10, True)


def fp11_to_float32(value):
    return small_float_to_float32(value & 0x7FF, 5, 6, False)


def fp10_to_float32(value):
    return small_float_to_float32(value & 0x3FF, 5, 5, False)


def rgb9e5_to_float32(mantissa, shared_exponent):
    magnitude = Fraction(mantissa & 0x1FF) * Fraction(2) ** ((shared_exponent & 0x1F) - 15 - 9)
    result = fraction_to_float32(magnitude)
    if float32_to_fraction(result) != magnitude:
        raise ArithmeticError(f"inexact RGB9E5 {mantissa:x} {shared_exponent:x}")
    return result


# Repeating-pattern method, kept only to cross-check the exact quotient

def repeating_pattern_float32(magnitude, period):
    """magnitude / (2^period - 1) for 0 < magnitude < 2^period - 1, by repeating the period's bits."""
    leading_one = magnitude.bit_length() - 1
    exponent = leading_one - period
    position = leading_one
    stream = []
    for _ in range(25):
        stream.append((magnitude >> position) & 1)
        position = position - 1 if position > 0 else period - 1
    significand = 0
    for bit in stream[:24]:
        significand = (significand << 1) | bit
    significand += stream[24]
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    return ((exponent + 127) << 23) | (significand & 0x7FFFFF)


def repeating_unorm(field_value, bits):
    full_scale = (1 << bits) - 1
    if field_value == 0:
        return 0
    if field_value == full_scale:
        return FLOAT_ONE
    return repeating_pattern_float32(field_value, bits)


def repeating_snorm(field_value, bits):
    signed = sign_extend(field_value, bits)
    full_scale = (1 << (bits - 1)) - 1
    if signed == -(1 << (bits - 1)):
        return 0xBF800000
    if signed == 0:
        return 0
    sign = 0x80000000 if signed < 0 else 0
    if abs(signed) == full_scale:
        return sign | FLOAT_ONE
    return sign | repeating_pattern_float32(abs(signed), bits - 1)


# Lane kind and operand, as the shuffle hands them to a lane

def lane_kind(layout, number_type, component):
    if layout in (Layout.R8, Layout.RG8, Layout.RGBA8):
        width = LaneWidth.WIDTH_8
    elif layout == Layout.RGB10A2:
        width = LaneWidth.WIDTH_2 if component == 3 else LaneWidth.WIDTH_10
    else:
        width = LaneWidth.WIDTH_16

    if layout in (Layout.R32, Layout.RG32, Layout.RGBA32):
        operation = Operation.PASS
    elif layout == Layout.R11G11B10:
        operation = Operation.FP10 if component == 2 else Operation.FP11
    elif layout == Layout.RGB9E5:
        operation = Operation.E5
    else:
        operation = {
            NumberType.UNORM: Operation.UNORM,
            NumberType.SNORM: Operation.SNORM,
            NumberType.SINT: Operation.SINT,
            NumberType.FLOAT: Operation.FP16,
        }.get(number_type, Operation.PASS)
    return operation, width


def component_field(info, element, component):
    low, width = LAYOUT_SHAPES[info.layout].fields[component]
    return (element >> low) & ((1 << width) - 1)


def lane_operand(info, element, component):
    operand = component_field(info, element, component)
    if info.layout == Layout.RGB9E5:
        shared_exponent = (element >> SHARED_EXPONENT_LOW) & ((1 << SHARED_EXPONENT_BITS) - 1)
        operand |= shared_exponent << 27
    return operand


def convert_operand(operation, width, operand):
    bits = WIDTH_BITS[width]
    field_value = operand & ((1 << bits) - 1)
    if operation == Operation.PASS:
        return operand & 0xFFFFFFFF
    if operation == Operation.UNORM:
        return unorm_to_float32(field_value, bits)
    if operation == Operation.SNORM:
        return snorm_to_float32(field_value, bits)
    if operation == Operation.SINT:
        return sint_to_register(field_value, bits)
    if operation == Operation.FP16:
        return fp16_to_float32(operand)
    if operation == Operation.FP11:
        return fp11_to_float32(operand)
    if operation == Operation.FP10:
        return fp10_to_float32(operand)
    return rgb9e5_to_float32(operand & 0x1FF, (operand >> 27) & 0x1F)


# Element to register values

def convert_component(code, element, component):
    info = format_info(code)
    operation, width = lane_kind(info.layout, info.number_type, component)
    return convert_operand(operation, width, lane_operand(info, element, component))


def source_values(code, element, enabled=True):
    """Register value of source components 0..3 of one element, with the default fill."""
    info = format_info(code)
    if not enabled or not info.assigned:
        return (0, 0, 0, 0)
    values = []
    for component in range(4):
        if component < info.components:
            values.append(convert_component(code, element, component))
        elif component == 3:
            values.append(one_value(info))
        else:
            values.append(0)
    return tuple(values)


def swizzle_select(swizzle, register):
    return (swizzle >> (3 * register)) & 0x7


def select_value(select, values, info, enabled=True):
    if not enabled:
        return 0
    if select < 4:
        return values[select]
    if select == SELECT_ONE:
        return one_value(info)
    return 0


# Sectors

def sector_threads(code, sector):
    per_sector = format_info(code).threads_per_sector
    return range(sector * per_sector, (sector + 1) * per_sector)


def expected_sectors(code, lane_mask):
    """Bitmap of the sectors holding at least one active thread."""
    info = format_info(code)
    bitmap = 0
    for sector in range(info.sectors):
        for thread in sector_threads(code, sector):
            if (lane_mask >> thread) & 1:
                bitmap |= 1 << sector
                break
    return bitmap


def thread_element(code, sectors, thread):
    info = format_info(code)
    start = thread * info.element_bytes
    sector, offset = divmod(start, SECTOR_BYTES)
    data = sectors[sector]
    return int.from_bytes(bytes(data[offset:offset + info.element_bytes]), "little")


def load_sectors(code, elements):
    """Sector bytes of a load from 32 element values (thread order)."""
    info = format_info(code)
    data = b"".join(element.to_bytes(info.element_bytes, "little") for element in elements)
    return {sector: data[sector * SECTOR_BYTES:(sector + 1) * SECTOR_BYTES] for sector in range(info.sectors)}


# Phase plan and slot memory

@dataclass(frozen=True)
class Phase:
    sector: int
    phase: int
    half: int
    threads: range


@dataclass(frozen=True)
class Placement:
    thread: int
    component: int
    sector: int
    phase: int
    half: int
    lane: int
    macro: int
    word_low_bit: int
    address: int


def phase_plan(code, sector):
    info = format_info(code)
    phases = []
    for phase in range(info.phases):
        first = sector * info.threads_per_sector + phase * info.threads_per_phase
        threads = range(first, first + info.threads_per_phase)
        phases.append(Phase(sector, phase, first // HALF_THREADS, threads))
    return phases


def thread_pair(thread):
    return (thread % HALF_THREADS) // 2


def lane_of(thread, component):
    return 2 * (thread_pair(thread) ^ COMPONENT_OFFSET[component]) + (thread & 1)


def macro_of(thread, component):
    return thread_pair(thread) ^ COMPONENT_OFFSET[component]


def slot_address(slot, component, half):
    return (slot << 3) | (component << 1) | half


def placement(code, slot, thread, component):
    info = format_info(code)
    sector = thread // info.threads_per_sector
    phase = (thread % info.threads_per_sector) // info.threads_per_phase
    half = thread // HALF_THREADS
    return Placement(thread, component, sector, phase, half, lane_of(thread, component), macro_of(thread, component),
                     32 * (thread & 1), slot_address(slot, component, half))


def phase_placements(code, slot, sector, phase):
    """Every stored word of one phase; a disabled format stores nothing."""
    info = format_info(code)
    if not info.assigned:
        return []
    plan = phase_plan(code, sector)[phase]
    return [placement(code, slot, thread, component)
            for thread in plan.threads for component in range(info.components)]


def drain_macro(pair, component):
    """Macro that holds output pair p of a drain row for component c."""
    return pair ^ COMPONENT_OFFSET[component]


# Loads

@dataclass(frozen=True)
class Descriptor:
    slot: int
    warp: int
    dest: int
    format: int
    swizzle: int
    lane_mask: int


@dataclass(frozen=True)
class Write:
    lane_mask: int
    bank: int
    index: int
    data: int

    @property
    def register(self):
        return (((self.index >> 1) & 0x3F) << 2) | self.bank

    @property
    def half(self):
        return self.index & 1

    @property
    def warp(self):
        return self.index >> 7

    def thread_value(self, lane):
        return (self.data >> (32 * lane)) & 0xFFFFFFFF


def register_address(warp, register, half):
    register &= 0xFF
    return register & 0x3, ((warp & 0x3F) << 7) | ((register >> 2) << 1) | half


def thread_values(descriptor, sectors, enabled=True):
    """Source values of every thread: 32 tuples of four, zeros for inactive threads."""
    values = []
    for thread in range(THREADS):
        if (descriptor.lane_mask >> thread) & 1:
            element = thread_element(descriptor.format, sectors, thread)
            values.append(source_values(descriptor.format, element, enabled))
        else:
            values.append(None)
    return values


def load_writes(descriptor, sectors, enabled=True):
    """Ordered register writes of one load. sectors maps sector index to 32 bytes."""
    info = format_info(descriptor.format)
    enabled = enabled and info.assigned
    expected = expected_sectors(descriptor.format, descriptor.lane_mask)
    missing = [sector for sector in range(info.sectors) if (expected >> sector) & 1 and sector not in sectors]
    if missing:
        raise ValueError(f"expected sectors missing: {missing}")
    values = thread_values(descriptor, sectors, enabled)

    writes = []
    for register in range(4):
        select = swizzle_select(descriptor.swizzle, register)
        if select == SELECT_NONE:
            continue
        for half in range(2):
            half_mask = (descriptor.lane_mask >> (HALF_THREADS * half)) & 0xFFFF
            if half_mask == 0:
                continue
            data = 0
            for lane in range(HALF_THREADS):
                thread_source = values[HALF_THREADS * half + lane]
                if thread_source is not None:
                    data |= select_value(select, thread_source, info, enabled) << (32 * lane)
            bank, index = register_address(descriptor.warp, descriptor.dest + register, half)
            writes.append(Write(half_mask, bank, index, data))

    # A load always ends with a write the issue stage can count
    if not writes:
        bank, index = register_address(descriptor.warp, descriptor.dest, 0)
        writes.append(Write(0, bank, index, 0))
    return writes


# Slot table and error classification

@dataclass
class SlotEntry:
    descriptor: Descriptor
    enabled: bool
    expected: int
    age: int
    received: int = 0
    sectors: dict = field(default_factory=dict)

    @property
    def ready(self):
        return self.received == self.expected


class SlotTable:
    def __init__(self):
        self.entries = [None] * SLOTS
        self.counters = [0] * len(ERROR_NAMES)
        self.format_enable = FORMAT_ENABLE_RESET
        self._age = 0

    def _count(self, kind):
        self.counters[kind] = min(self.counters[kind] + 1, COUNTER_MAXIMUM)
        return kind

    def clear_counter(self, kind):
        self.counters[kind] = 0

    def reset(self):
        """rst_n alone: slots, counters cleared, format enables kept."""
        self.entries = [None] * SLOTS
        self.counters = [0] * len(ERROR_NAMES)

    def classify_descriptor(self, descriptor):
        if self.entries[descriptor.slot] is not None:
            return ERROR_DESC_BUSY
        if not format_enabled(descriptor.format, self.format_enable):
            return ERROR_FORMAT_DISABLED
        return None

    def descriptor(self, descriptor):
        """Offer a descriptor; returns the error it counts, or None."""
        error = self.classify_descriptor(descriptor)
        if error == ERROR_DESC_BUSY:
            return self._count(error)
        self._age += 1
        self.entries[descriptor.slot] = SlotEntry(descriptor, error is None,
                                                  expected_sectors(descriptor.format, descriptor.lane_mask), self._age)
        if error is not None:
            self._count(error)
        return error

    def classify_sector(self, slot, sector):
        if not 0 <= sector < MAX_SECTORS:
            raise ValueError(f"sector index {sector} out of range")
        entry = self.entries[slot]
        if entry is None:
            return ERROR_SECTOR_IDLE
        if not (entry.expected >> sector) & 1:
            return ERROR_SECTOR_UNEXPECTED
        if (entry.received >> sector) & 1:
            return ERROR_SECTOR_DUPLICATE
        return None

    def sector(self, slot, sector, data=bytes(SECTOR_BYTES)):
        """Offer a sector; returns the error it counts, or None."""
        error = self.classify_sector(slot, sector)
        if error is not None:
            return self._count(error)
        entry = self.entries[slot]
        entry.received |= 1 << sector
        entry.sectors[sector] = bytes(data)
        return None

    def busy_mask(self):
        return sum(1 << slot for slot, entry in enumerate(self.entries) if entry is not None)

    def ready_mask(self):
        return sum(1 << slot for slot, entry in enumerate(self.entries) if entry is not None and entry.ready)

    def next_drain(self):
        """Oldest ready slot, or None."""
        ready = [(entry.age, slot) for slot, entry in enumerate(self.entries) if entry is not None and entry.ready]
        return min(ready)[1] if ready else None

    def drain(self):
        """Drain the oldest ready load; returns (slot, writes) and frees the slot."""
        slot = self.next_drain()
        if slot is None:
            return None
        entry = self.entries[slot]
        writes = load_writes(entry.descriptor, entry.sectors, entry.enabled)
        self.entries[slot] = None
        return slot, writes


# Self-check

KNOWN_VALUES = (
    ("UNORM8 0", lambda: unorm_to_float32(0, 8), 0x00000000),
    ("UNORM8 1", lambda: unorm_to_float32(1, 8), 0x3B808081),
    ("UNORM8 128", lambda: unorm_to_float32(128, 8), 0x3F008081),
    ("UNORM8 255", lambda: unorm_to_float32(255, 8), 0x3F800000),
    ("UNORM2 1", lambda: unorm_to_float32(1, 2), 0x3EAAAAAB),
    ("UNORM2 2", lambda: unorm_to_float32(2, 2), 0x3F2AAAAB),
    ("UNORM10 1023", lambda: unorm_to_float32(1023, 10), 0x3F800000),
    ("UNORM16 65535", lambda: unorm_to_float32(0xFFFF, 16), 0x3F800000),
    ("UNORM16 1", lambda: unorm_to_float32(1, 16), 0x37800080),
    ("SNORM8 -128", lambda: snorm_to_float32(0x80, 8), 0xBF800000),
    ("SNORM8 -127", lambda: snorm_to_float32(0x81, 8), 0xBF800000),
    ("SNORM8 127", lambda: snorm_to_float32(0x7F, 8), 0x3F800000),
    ("SNORM8 1", lambda: snorm_to_float32(0x01, 8), 0x3C010204),
    ("SNORM8 -1", lambda: snorm_to_float32(0xFF, 8), 0xBC010204),
    ("SNORM8 0", lambda: snorm_to_float32(0x00, 8), 0x00000000),
    ("SNORM2 -2", lambda: snorm_to_float32(2, 2), 0xBF800000),
    ("SNORM2 -1", lambda: snorm_to_float32(3, 2), 0xBF800000),
    ("SNORM2 1", lambda: snorm_to_float32(1, 2), 0x3F800000),
    ("SNORM16 -32768", lambda: snorm_to_float32(0x8000, 16), 0xBF800000),
    ("SINT8 0x80", lambda: sint_to_register(0x80, 8), 0xFFFFFF80),
    ("SINT10 0x200", lambda: sint_to_register(0x200, 10), 0xFFFFFE00),
    ("FP16 0x7C01", lambda: fp16_to_float32(0x7C01), 0x7FC02000),
    ("FP16 0xFE00", lambda: fp16_to_float32(0xFE00), 0xFFC00000),
    ("FP16 0x0001", lambda: fp16_to_float32(0x0001), 0x33800000),
    ("FP16 0x03FF", lambda: fp16_to_float32(0x03FF), 0x387FC000),
    ("FP16 0x7BFF", lambda: fp16_to_float32(0x7BFF), 0x477FE000),
    ("FP16 0x8000", lambda: fp16_to_float32(0x8000), 0x80000000),
    ("FP16 0xFC00", lambda: fp16_to_float32(0xFC00), 0xFF800000),
    ("FP11 0x7C1", lambda: fp11_to_float32(0x7C1), 0x7FC20000),
    ("FP11 0x001", lambda: fp11_to_float32(0x001), 0x35800000),
    ("FP11 0x3C0", lambda: fp11_to_float32(0x3C0), 0x3F800000),
    ("FP10 0x3E1", lambda: fp10_to_float32(0x3E1), 0x7FC40000),
    ("FP10 0x001", lambda: fp10_to_float32(0x001), 0x36000000),
    ("RGB9E5 m 1 e 0", lambda: rgb9e5_to_float32(1, 0), 0x33800000),
    ("RGB9E5 m 511 e 31", lambda: rgb9e5_to_float32(511, 31), 0x477F8000),
    ("RGB9E5 m 256 e 15", lambda: rgb9e5_to_float32(256, 15), 0x3F000000),
    ("R32 FLOAT sNaN", lambda: convert_component(0x22, 0x7F800001, 0), 0x7F800001),
    ("RGBA8 UNORM fill", lambda: source_values(0x00, 0x80)[3], FLOAT_ONE),
    ("R8 UINT fill", lambda: source_values(0x02, 0x80)[3], INTEGER_ONE),
)


def _check_known_values(failures):
    for label, compute, expected in KNOWN_VALUES:
        got = compute()
        if got != expected:
            failures.append(f"{label}: got {got:08x}, expected {expected:08x}")
    return f"known values: {len(KNOWN_VALUES)} compared"


def _check_repeating_pattern(failures):
    compared = 0
    for bits in (2, 8, 10, 16):
        for field_value in range(1 << bits):
            exact = unorm_to_float32(field_value, bits)
            pattern = repeating_unorm(field_value, bits)
            if exact != pattern:
                failures.append(f"UNORM{bits} {field_value:#x}: exact {exact:08x}, pattern {pattern:08x}")
            exact = snorm_to_float32(field_value, bits)
            pattern = repeating_snorm(field_value, bits)
            if exact != pattern:
                failures.append(f"SNORM{bits} {field_value:#x}: exact {exact:08x}, pattern {pattern:08x}")
            compared += 2
    return f"exact quotient against repeating pattern: {compared} UNORM and SNORM inputs at 2, 8, 10 and 16 bits"


def _check_half_float(failures):
    compared = 0
    for half in range(1 << 16):
        if (half >> 10) & 0x1F == 0x1F and half & 0x3FF:
            continue
        host = struct.unpack("<I", struct.pack("<f", struct.unpack("<e", half.to_bytes(2, "little"))[0]))[0]
        got = fp16_to_float32(half)
        if got != host:
            failures.append(f"FP16 {half:04x}: model {got:08x}, host {host:08x}")
        compared += 1
    return f"FP16 against the host half-float conversion: {compared} non-NaN codes"


def _check_mapping(failures):
    phases = 0
    for info in FORMATS:
        if not info.assigned:
            continue
        for sector in range(info.sectors):
            for plan in phase_plan(info.code, sector):
                phases += 1
                words = phase_placements(info.code, 5, sector, plan.phase)
                lanes = [word.lane for word in words]
                pairs = {(thread_pair(word.thread), word.component): word.macro for word in words}
                label = f"{info.name} sector {sector} phase {plan.phase}"
                if len(lanes) != len(set(lanes)) or max(lanes) >= LANES:
                    failures.append(f"{label}: lanes not distinct or out of range {lanes}")
                if len(set(pairs.values())) != len(pairs):
                    failures.append(f"{label}: macros shared between pairs {pairs}")
                if any(word.lane // 2 != word.macro for word in words):
                    failures.append(f"{label}: lane pair does not match macro")
                if len({word.half for word in words}) != 1 or any(word.half != plan.half for word in words):
                    failures.append(f"{label}: phase spans both halves")
                if any(word.phase != plan.phase or word.sector != sector for word in words):
                    failures.append(f"{label}: placement disagrees with the plan")
                if any(drain_macro(thread_pair(word.thread), word.component) != word.macro for word in words):
                    failures.append(f"{label}: drain row reads another macro")
    return f"slot mapping: {phases} phases of every layout, lanes and macros distinct, one half each"


def _check_loads(failures):
    checked = 0

    # Zero lane mask: one empty write to desc_dest, half 0
    writes = load_writes(Descriptor(0, 0x2A, 0x37, 0x08, 0o3210, 0), {})
    if writes != [Write(0, 0x37 & 3, (0x2A << 7) | ((0x37 >> 2) << 1), 0)]:
        failures.append(f"zero-mask load: {writes}")
    checked += 1

    # Every select 7: the same empty write
    writes = load_writes(Descriptor(0, 1, 9, 0x08, 0o7777, 0xFFFFFFFF), load_sectors(0x08, [0] * THREADS))
    if writes != [Write(0, 1, (1 << 7) | (2 << 1), 0)]:
        failures.append(f"all-7 load: {writes}")
    checked += 1

    # RGBA8 full warp, identity swizzle, destination wraps at 256
    elements = [0x40C08000 | thread for thread in range(THREADS)]
    writes = load_writes(Descriptor(3, 7, 254, 0x08, 0o3210, 0xFFFFFFFF), load_sectors(0x08, elements))
    registers = [(write.register, write.half) for write in writes]
    if registers != [(254, 0), (254, 1), (255, 0), (255, 1), (0, 0), (0, 1), (1, 0), (1, 1)]:
        failures.append(f"RGBA8 register order {registers}")
    if writes[0].thread_value(5) != unorm_to_float32(5, 8) or writes[6].thread_value(0) != unorm_to_float32(0x40, 8):
        failures.append("RGBA8 write data")
    checked += 1

    # Fill, constants and inactive threads
    writes = load_writes(Descriptor(0, 0, 0, 0x02, 0o4563, 0x0000_0001), load_sectors(0x02, [0xAB] * THREADS))
    values = [write.thread_value(0) for write in writes]
    if values != [INTEGER_ONE, 0, INTEGER_ONE, 0] or any(write.thread_value(1) for write in writes):
        failures.append(f"R8 UINT fill and constants {values}")
    checked += 1

    # Disabled format writes zeros, constants included
    writes = load_writes(Descriptor(0, 0, 0, 0x08, 0o5555, 0xFFFFFFFF), load_sectors(0x08, [0x01010101] * THREADS),
                         enabled=False)
    if len(writes) != 8 or any(write.data for write in writes):
        failures.append("disabled RGBA8 load")
    checked += 1
    return f"loads: {checked} cases (empty write, order and wrap, fill and constants, disabled)"


def _check_slot_table(failures):
    table = SlotTable()
    events = []
    events.append(table.sector(1, 0))
    events.append(table.descriptor(Descriptor(1, 0, 0, 0x0C, 0o3210, 0x0000FFFF)))
    events.append(table.descriptor(Descriptor(1, 0, 0, 0x08, 0o3210, 0xFFFFFFFF)))
    events.append(table.sector(1, 1))
    events.append(table.sector(1, 0))
    events.append(table.sector(1, 0))
    events.append(table.descriptor(Descriptor(2, 0, 0, 0x2D, 0o3210, 0x1)))
    expected = [ERROR_SECTOR_IDLE, None, ERROR_DESC_BUSY, ERROR_SECTOR_UNEXPECTED, None, ERROR_SECTOR_DUPLICATE,
                ERROR_FORMAT_DISABLED]
    if events != expected:
        failures.append(f"slot table events {events}, expected {expected}")
    if table.counters != [1, 1, 1, 1, 1]:
        failures.append(f"slot table counters {table.counters}")
    if table.busy_mask() != 0b110 or table.ready_mask() != 0b010:
        failures.append(f"slot status busy {table.busy_mask():04x} ready {table.ready_mask():04x}")

    # Disabled load still expects its sector, then drains after the older one as zeros
    table.sector(2, 0, bytes(range(SECTOR_BYTES)))
    first = table.drain()
    second = table.drain()
    if first is None or first[0] != 1 or len(first[1]) != 4:
        failures.append(f"oldest ready slot not drained first: {first}")
    if second is None or second[0] != 2 or [write.data for write in second[1]] != [0] * 4:
        failures.append(f"disabled load drain: {second}")
    if table.busy_mask() or table.drain() is not None:
        failures.append("slots not idle after drain")
    return "slot table: each error kind once, status, oldest-first drain"


def self_check():
    failures = []
    for step in (_check_known_values, _check_repeating_pattern, _check_half_float, _check_mapping, _check_loads,
                 _check_slot_table):
        before = len(failures)
        summary = step(failures)
        print(f"{summary}: {'ok' if len(failures) == before else 'MISMATCH'}")
    for failure in failures[:40]:
        print(f"  {failure}")
    if len(failures) > 40:
        print(f"  ... {len(failures) - 40} more")
    print("CHECK FAIL" if failures else "CHECK PASS")
    return 1 if failures else 0


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Genzano-LFC reference model")
    parser.add_argument("--check", action="store_true", help="run the self-check")
    parser.add_argument("--element", nargs=2, metavar=("CODE", "ELEMENT"),
                        help="print the four source values of one element (hex arguments)")
    options = parser.parse_args(arguments)
    if options.check:
        return self_check()
    if options.element:
        code, element = (int(text, 16) for text in options.element)
        info = format_info(code)
        values = source_values(code, element)
        print(f"{info.name}: " + " ".join(f"{value:08x}" for value in values))
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
