# ============================================================================
# slvt_share.py  SLVT share of the standard cells of a level
# ============================================================================

import argparse
import os
import sys

import odb

# SLVT cells are at most 32% of each level (Statement of work, Targets, item 5,
# and the specification, section 10).
SLVT_MAX_PCT = 32.0

FLAVOURS = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}


def flavour(name):
    for suffix, vt in FLAVOURS.items():
        if name.endswith("_ASAP7_75t" + suffix):
            return vt
    return None


def signal_pins(master):
    return [term for term in master.getMTerms() if term.getSigType() not in ("POWER", "GROUND")]


def measure(path):
    if not os.path.isfile(path):
        raise RuntimeError("no such file")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    block = chip.getBlock()
    per_micron = block.getDbUnitsPerMicron()

    # Macros, partitions and cells without signal pins (taps) are not counted
    counts = {vt: 0 for vt in FLAVOURS.values()}
    areas = {vt: 0.0 for vt in FLAVOURS.values()}
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not signal_pins(master):
            continue
        vt = flavour(master.getName())
        if vt is None:
            unknown.append(master.getName())
            continue
        counts[vt] += 1
        areas[vt] += master.getWidth() * master.getHeight() / per_micron ** 2
    return block.getName(), counts, areas, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("databases", nargs="+", help="one .odb for each level")
    args = parser.parse_args()

    failed = 0
    for path in args.databases:
        try:
            level, counts, areas, unknown = measure(path)
        except Exception as error:
            print(f"FAIL slvt_share {path}: not read ({error})")
            sys.exit(1)
        if unknown:
            print(f"FAIL slvt_share {level}: {len(unknown)} cells of no known flavour, first {unknown[0]}")
            sys.exit(1)
        cells = sum(counts.values())
        if cells == 0:
            print(f"FAIL slvt_share {level}: no standard cells in {path}")
            sys.exit(1)

        share = 100.0 * counts["SLVT"] / cells
        area_share = 100.0 * areas["SLVT"] / sum(areas.values())
        passed = share <= SLVT_MAX_PCT
        failed += not passed
        print(f"INFO {level} ({path}): " +
              ", ".join(f"{counts[vt]} {vt}" for vt in FLAVOURS.values()))
        print(f"{'PASS' if passed else 'FAIL'} slvt_share {level}: {counts['SLVT']} of {cells} cells, "
              f"{share:.1f}%, limit {SLVT_MAX_PCT:.0f}%")
        print(f"INFO slvt_area {level}: {areas['SLVT']:.1f} of {sum(areas.values()):.1f} um2, {area_share:.1f}%")

    print(f"{'FAIL' if failed else 'PASS'} slvt_share: {failed} failed")
    sys.exit(1 if failed else 0)


main()
