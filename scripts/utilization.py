# ============================================================================
# utilization.py  Partition utilization against its outline
# ============================================================================

import argparse
import os
import re
import sys

import odb

# The outline is sized for 52% at synthesis (the specification, section 7.1).
# Taps, the clock tree and repair add to that, and the documents set no other
# maximum, so the ceiling is the flow's routing limit, read from its settings.
OUTLINE_TARGET = 0.52


def read_setting(path, name):
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"\s*set\s+{name}\s+(\S+)", line)
            if match:
                return float(match.group(1))
    raise RuntimeError(f"{path} does not set {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="the partition's .odb")
    parser.add_argument("--setup", default="flow/cad_port/setup.tcl")
    args = parser.parse_args()

    try:
        ceiling = read_setting(args.setup, "utilization_max")
        if not os.path.isfile(args.database):
            raise RuntimeError("no such file")
        db = odb.dbDatabase.create()
        odb.read_db(db, args.database)
        block = db.getChip().getBlock()
    except Exception as error:
        print(f"FAIL utilization {args.database}: not read ({error})")
        sys.exit(1)

    per_micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / per_micron ** 2
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / per_micron ** 2
        # Fill and decap only take what the cells leave free
        if master.isFiller() or master.getName().startswith(("FILLER", "DECAP")):
            continue
        if master.isBlock():
            macros += area
        else:
            cells += area
    if core_area <= 0 or cells == 0:
        print(f"FAIL utilization {block.getName()}: core area {core_area:.1f} um2, cell area {cells:.1f} um2")
        sys.exit(1)

    used = (cells + macros) / core_area
    print(f"INFO utilization {block.getName()} ({args.database}): cells {cells:.1f} um2, "
          f"macros {macros:.1f} um2, core {core_area:.1f} um2")
    print(f"INFO outline target {100 * OUTLINE_TARGET:.0f}% at synthesis, "
          f"{100 * (used - OUTLINE_TARGET):+.1f} points here")
    passed = used <= ceiling
    print(f"{'PASS' if passed else 'FAIL'} utilization {block.getName()}: {100 * used:.1f}%, "
          f"limit {100 * ceiling:.0f}%")
    sys.exit(0 if passed else 1)


main()
