# ============================================================================
# channels.py  Channel widths between partitions and bank pairs
# ============================================================================

import argparse
import os
import sys

import odb

# Plain channels between partitions are at most 12 um (Statement of work,
# Targets, item 7). The plan places them 8 um apart (the specification,
# section 7.1).
PARTITION_CHANNEL_MAX = 12.0
PARTITION_CHANNEL_PLAN = 8.0

# Each pair of banks faces one 12 um logic channel (the specification,
# section 7.2). Placement snaps to the track grid, hence the tolerance.
BANK_CHANNEL = 12.0
BANK_TOLERANCE = 0.1


def boxes(block, master_name):
    per_micron = block.getDbUnitsPerMicron()
    found = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == master_name:
            box = inst.getBBox()
            found.append((inst.getName(), [value / per_micron for value in
                                           (box.xMin(), box.yMin(), box.xMax(), box.yMax())]))
    return sorted(found, key=lambda item: item[1][0])


def same_row(left, right):
    return left[1] < right[3] and right[1] < left[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="the top's .odb")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.database):
            raise RuntimeError("no such file")
        db = odb.dbDatabase.create()
        odb.read_db(db, args.database)
        block = db.getChip().getBlock()
    except Exception as error:
        print(f"FAIL channels {args.database}: not read ({error})")
        sys.exit(1)

    partitions = boxes(block, "cad_port")
    banks = boxes(block, "fakeram_256x128")
    if len(partitions) != 4 or len(banks) != 8:
        print(f"FAIL channels {block.getName()}: {len(partitions)} partitions and {len(banks)} banks found, "
              f"4 and 8 expected")
        sys.exit(1)

    failed = 0

    # Partitions, west to east
    for (left_name, left), (right_name, right) in zip(partitions, partitions[1:]):
        width = right[0] - left[2]
        passed = same_row(left, right) and 0 < width <= PARTITION_CHANNEL_MAX
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} channel {left_name} to {right_name}: {width:.3f} um"
              f"{'' if same_row(left, right) else ', not in one row'}, "
              f"limit {PARTITION_CHANNEL_MAX:.0f} um, plan {PARTITION_CHANNEL_PLAN:.0f} um")

    # Banks, in pairs around their logic channel
    for (left_name, left), (right_name, right) in zip(banks[0::2], banks[1::2]):
        width = right[0] - left[2]
        passed = same_row(left, right) and abs(width - BANK_CHANNEL) <= BANK_TOLERANCE
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} bank channel {left_name} to {right_name}: {width:.3f} um"
              f"{'' if same_row(left, right) else ', not in one row'}, "
              f"plan {BANK_CHANNEL:.0f} um within {BANK_TOLERANCE} um")
    for (left_name, left), (right_name, right) in zip(banks[1:-1:2], banks[2::2]):
        print(f"INFO gap between bank pairs {left_name} to {right_name}: {right[0] - left[2]:.3f} um")

    print(f"{'FAIL' if failed else 'PASS'} channels {block.getName()}: {failed} failed")
    sys.exit(1 if failed else 0)


main()
