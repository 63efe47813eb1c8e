"""Threshold flavour mix of the standard cells in a dfs_detector database or DEF."""
import argparse
import os
import re
import sys
import time

CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"FILL|TAP|DECAP", re.IGNORECASE)
FLAVOURS = [("L", "LVT"), ("SL", "SLVT"), ("R", "RVT"), ("SRAM", "SRAM")]


def masters_from_odb(path):
    try:
        import odb
    except ImportError:
        sys.exit(f"FAIL: {path} is a database, run this under openroad -python")

    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"FAIL: could not read {path}")
    block = database.getChip().getBlock()
    return [instance.getMaster().getName() for instance in block.getInsts()]


def masters_from_def(path):
    masters = []
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-" and len(words) >= 3:
                masters.append(words[2])
    return masters


parser = argparse.ArgumentParser()
parser.add_argument("design", help="placed database (.odb) or DEF")
parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share of the standard cells, in percent")
arguments = parser.parse_args()

start = time.time()

if not os.path.isfile(arguments.design):
    sys.exit(f"FAIL: {arguments.design} is missing")

try:
    if arguments.design.endswith(".odb"):
        masters = masters_from_odb(arguments.design)
    else:
        masters = masters_from_def(arguments.design)
except OSError as error:
    sys.exit(f"FAIL: {error}")

# Count by flavour
counts = {flavour: 0 for flavour, _ in FLAVOURS}
physical = 0
other = 0
for master in masters:
    match = CELL.match(master)
    if not match:
        other += 1
    elif PHYSICAL_ONLY.search(match.group(1)):
        physical += 1
    else:
        counts[match.group(2)] += 1

total = sum(counts.values())
if total == 0:
    sys.exit(f"FAIL: no ASAP7 standard cells found in {arguments.design}")

# Table
print(f"{'Flavour':<8} {'Suffix':<7} {'Cells':>8} {'Share':>8}")
for flavour, name in FLAVOURS:
    print(f"{name:<8} {'_' + flavour:<7} {counts[flavour]:>8} {100.0 * counts[flavour] / total:>7.2f}%")
print(f"{'Total':<16} {total:>8}")
print(f"Left out: {physical} fill, tap and decap cells, {other} other instances (macros)")

slvt_share = 100.0 * counts["SL"] / total
seconds = time.time() - start
if slvt_share > arguments.limit:
    print(f"FAIL: SLVT is {slvt_share:.2f}% of {total} standard cells, above the {arguments.limit:g}% limit ({seconds:.1f} s)")
    sys.exit(1)
print(f"PASS: SLVT is {slvt_share:.2f}% of {total} standard cells, within the {arguments.limit:g}% limit ({seconds:.1f} s)")
