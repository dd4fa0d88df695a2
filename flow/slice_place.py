# Bit-slice sites for the shuffle, conversion array and merge registers
# Run as: openroad -python -exit flow/slice_place.py IN.odb OUT.odb SITES.tsv

import bisect
import re
import sys

import odb

# Registers of the slice modules, found by their flattened RTL names
SLICE_MODULES = ("u_write_path.u_shuffle.", "u_write_path.u_convert_array.", "u_write_path.u_merge.")
SHUFFLE_LANE = re.compile(r"u_shuffle\.lane_select\[(\d+)\]\.(\w+?)(?:\[(\d+)\])?(?:\$|$)")
CONVERT_LANE = re.compile(r"u_convert_array\.converter\[(\d+)\]\.u_lane\.(\w+?)(?:\[(\d+)\])?(?:\$|$)")
BANK_INDEX = re.compile(r"\[(\d+)\]")

# Columns of a lane, west to east, in the order the data flows
STAGES = (
    ("shuffle", ("operand_held", "kind_held", "valid_held")),
    ("decode", ("decode_source", "decode_exponent", "decode_shift", "decode_period", "decode_sign", "decode_pass", "decode_valid")),
    ("align", ("align_word", "align_round", "align_valid")),
    ("round", ("out_result", "out_valid")),
)

# Array position as shares of the west arm's core width, and spacing in um
ARRAY_WEST_SHARE = 0.20
STAGE_STEP_SHARE = 0.11
LANE_ROWS = 20
FLOP_GAP_SITES = 2
MACRO_CLEARANCE = 1.2


def plain(name):
    return name.replace("\\", "")


def is_register(inst):
    return inst.getMaster().getName().startswith(("SDFH", "DFFHQN"))


class Rows:
    """Free sites of the placement rows, with every placed instance taken out."""

    def __init__(self, block):
        self.rows = []
        for row in block.getRows():
            box = row.getBBox()
            self.rows.append([box.yMin(), box.xMin(), box.xMax(), row.getSite().getWidth(), row.getOrient(), [], []])
        self.rows.sort(key=lambda row: (row[0], row[1]))
        self.heights = [row[0] for row in self.rows]
        for inst in block.getInsts():
            if inst.isPlaced() and not inst.getMaster().isBlock():
                box = inst.getBBox()
                self.take(box.yMin(), box.xMin(), box.xMax())

    def row_at(self, y, x):
        for row in self.rows[bisect.bisect_left(self.heights, y):bisect.bisect_right(self.heights, y)]:
            if row[1] <= x < row[2]:
                return row
        return None

    def take(self, y, left, right):
        row = self.row_at(y, left)
        if row is None:
            return
        index = bisect.bisect_left(row[5], left)
        row[5].insert(index, left)
        row[6].insert(index, right)

    @staticmethod
    def free(row, left, right):
        index = bisect.bisect_left(row[5], right)
        return index == 0 or row[6][index - 1] <= left

    def nearest(self, x, y, width, pad):
        """Lower-left corner and orientation of the free site closest to (x, y)."""
        best = None
        order = sorted(range(len(self.rows)), key=lambda i: abs(self.rows[i][0] - y))
        for i in order:
            row = self.rows[i]
            distance_y = abs(row[0] - y)
            if best is not None and distance_y >= best[0]:
                break
            site = row[3]
            sites = (row[2] - row[1]) // site
            start = min(max(round((x - row[1]) / site), 0), sites - 1)
            for step in range(sites):
                found = None
                for k in (start - step, start + step):
                    left = row[1] + k * site
                    if 0 <= k and left + width + pad <= row[2] and self.free(row, left, left + width + pad):
                        found = left
                        break
                if found is not None:
                    cost = abs(found - x) + distance_y
                    if best is None or cost < best[0]:
                        best = (cost, found, row[0], row[4])
                    break
                if best is not None and step * site + distance_y >= best[0]:
                    break
        if best is None:
            raise SystemExit(f"no free site near ({x}, {y})")
        return best[1:]


def macro_pins(inst, depth=3):
    """Macro pins that the register drives, through buffers and inverters."""
    found = []
    nets = [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet()]
    for _ in range(depth):
        following = []
        for net in nets:
            for term in net.getITerms():
                if not term.isInputSignal():
                    continue
                owner = term.getInst()
                if owner.getMaster().isBlock():
                    found.append(term)
                elif len([t for t in owner.getITerms() if t.isInputSignal()]) == 1:
                    following += [t.getNet() for t in owner.getITerms() if t.isOutputSignal() and t.getNet()]
        nets = following
    return found


def main(source, target, sites_file):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, source)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()

    # Macros by bank, and the notch
    banks = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            match = BANK_INDEX.search(plain(inst.getName()))
            if not match:
                raise SystemExit(f"macro {inst.getName()} has no bank index in its name")
            banks[int(match.group(1))] = inst
    if sorted(banks) != list(range(8)):
        raise SystemExit(f"expected slot memory banks 0 to 7, found {sorted(banks)}")
    notch = [o.getBBox() for o in block.getObstructions() if o.getBBox().getTechLayer().getName() == "M9"]
    if not notch:
        raise SystemExit("no notch obstruction in the database")
    west_arm_east = notch[0].xMin()
    even_south = min(banks[bank].getBBox().yMin() for bank in banks if bank % 2 == 0)

    # Registers of the slice modules
    registers = [inst for inst in block.getInsts()
                 if is_register(inst) and plain(inst.getName()).startswith(SLICE_MODULES)]
    if not registers:
        raise SystemExit("no shuffle, conversion or merge registers found")

    # Lane bands: even banks' lanes in the north half of the array, odd banks' in the south
    array_west = core.xMin() + ARRAY_WEST_SHARE * (west_arm_east - core.xMin())
    stage_step = STAGE_STEP_SHARE * (west_arm_east - core.xMin())
    array_south = core.yMin() + 2 * dbu
    array_north = even_south - 2 * dbu
    middle = (array_south + array_north) // 2
    row_height = block.getRows()[0].getSite().getHeight()

    def lane_origin(lane):
        bank = lane // 2
        order = sorted(range(16), key=lambda other: (other // 2 % 2, other // 2, other % 2))
        slot = order.index(lane) % 8
        top = array_north if bank % 2 == 0 else middle
        return top - (slot + 1) * LANE_ROWS * row_height

    # Targets
    targets = {}
    lanes = {}
    leftovers = []
    for inst in registers:
        name = plain(inst.getName())
        pins = macro_pins(inst)
        if pins:
            # Merge registers sit in the channel beside the pins they drive
            x = 0
            y = 0
            for term in pins:
                macro = term.getInst()
                box = macro.getBBox()
                facing_west = macro.getOrient() == "R0"
                x += box.xMin() - MACRO_CLEARANCE * dbu if facing_west else box.xMax() + MACRO_CLEARANCE * dbu
                y += (term.getBBox().yMin() + term.getBBox().yMax()) // 2
            targets[name] = (inst, x / len(pins), y / len(pins))
            continue
        match = SHUFFLE_LANE.search(name) or CONVERT_LANE.search(name)
        if match:
            lane, field, bit = int(match.group(1)), match.group(2), int(match.group(3) or 0)
            for column, (_, fields) in enumerate(STAGES):
                if field in fields:
                    lanes.setdefault((lane, column), []).append((fields.index(field), bit, name, inst))
                    break
            else:
                leftovers.append((name, inst))
            continue
        leftovers.append((name, inst))

    # Within a lane's column, two registers a row, data bits first in pin order
    for (lane, column), members in lanes.items():
        members.sort()
        bottom = lane_origin(lane)
        x = array_west + column * stage_step
        for slot, (_, _, name, inst) in enumerate(members):
            targets[name] = (inst, x + (slot % 2) * inst.getMaster().getWidth(), bottom + (slot // 2) * row_height)

    # Control registers between the halves, west of the decode column
    for slot, (name, inst) in enumerate(sorted(leftovers)):
        targets[name] = (inst, array_west + (slot % 4) * inst.getMaster().getWidth(), middle + (slot // 4 - 4) * row_height)

    # Sites, nearest free to each target, data registers before control
    rows = Rows(block)
    site_width = block.getRows()[0].getSite().getWidth()
    lines = []
    for name in sorted(targets, key=lambda name: (name in dict(leftovers), name)):
        inst, x, y = targets[name]
        width = inst.getMaster().getWidth()
        left, bottom, orient = rows.nearest(x, y, width, FLOP_GAP_SITES * site_width)
        rows.take(bottom, left, left + width + FLOP_GAP_SITES * site_width)
        inst.setOrient(orient)
        inst.setLocation(left, bottom)
        inst.setPlacementStatus("FIRM")
        lines.append(f"{name}\t{left / dbu:.3f}\t{bottom / dbu:.3f}\n")

    with open(sites_file, "w") as handle:
        handle.writelines(lines)
    odb.write_db(db, target)
    in_lanes = sum(len(members) for members in lanes.values())
    print(f"slice registers placed: {len(lines)} ({len(lines) - in_lanes - len(leftovers)} by the SRAM pins, "
          f"{in_lanes} in {len(lanes)} lane columns, {len(leftovers)} control)", flush=True)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit("usage: slice_place.py IN.odb OUT.odb SITES.tsv")
    main(*sys.argv[1:])
