# Distance of each slice register from its scripted site
# Run as: openroad -python -exit flow/check_slices.py PLACED.odb SITES.tsv

import math
import os
import sys

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from slice_place import SLICE_MODULES, is_register, plain  # noqa: E402

LIMIT_UM = 1.0


def main(placed, sites_file):
    sites = {}
    with open(sites_file) as handle:
        for line in handle:
            name, x, y = line.rstrip("\n").split("\t")
            sites[name] = (float(x), float(y))
    if not sites:
        raise SystemExit(f"{sites_file} lists no slice registers")

    db = odb.dbDatabase.create()
    db = odb.read_db(db, placed)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    found = {}
    for inst in block.getInsts():
        name = plain(inst.getName())
        if is_register(inst) and name.startswith(SLICE_MODULES):
            x, y = inst.getLocation()
            found[name] = (x / dbu, y / dbu, inst.isPlaced())

    failures = []
    for name in sorted(set(found) - set(sites)):
        failures.append(f"{name}: slice register without a scripted site")
    for name in sorted(set(sites) - set(found)):
        failures.append(f"{name}: scripted site for a register that the database lacks")
    distances = []
    for name in sorted(set(sites) & set(found)):
        x, y, placed_flag = found[name]
        distance = math.hypot(x - sites[name][0], y - sites[name][1])
        distances.append(distance)
        if not placed_flag:
            failures.append(f"{name}: not placed")
        elif distance > LIMIT_UM:
            failures.append(f"{name}: {distance:.3f} um from ({sites[name][0]:.3f}, {sites[name][1]:.3f})")

    worst = max(distances) if distances else float("nan")
    print(f"slice registers: {len(found)}, scripted sites: {len(sites)}, worst distance {worst:.3f} um, limit {LIMIT_UM} um")
    for line in failures[:50]:
        print("  " + line)
    if failures:
        print(f"FAIL: {len(failures)} slice registers off their sites")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_slices.py PLACED.odb SITES.tsv")
    main(*sys.argv[1:])
