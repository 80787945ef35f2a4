import argparse
import os
import sys

import odb


def cells(path):
    if not os.path.isfile(path):
        sys.exit(f"eco changes: no database {path}")
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    found = {}
    for inst in database.getChip().getBlock().getInsts():
        master = inst.getMaster()
        # fillers are removed and placed again by every ECO
        if master.isBlock() or master.getType() == "CORE_SPACER":
            continue
        found[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient())
    return found


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("eco")
parser.add_argument("--limit-pct", type=float, default=3.0)
parser.add_argument("--list", help="file for the names of the touched cells")
arguments = parser.parse_args(sys.argv[1:])

base = cells(arguments.base)
eco = cells(arguments.eco)
added = sorted(set(eco) - set(base))
removed = sorted(set(base) - set(eco))
resized = sorted(name for name in set(base) & set(eco) if base[name][0] != eco[name][0])
moved = sorted(name for name in set(base) & set(eco) if base[name][1:] != eco[name][1:])
touched = sorted(set(added) | set(removed) | set(resized) | set(moved))
limit = int(len(base) * arguments.limit_pct / 100)

if arguments.list:
    with open(arguments.list, "w") as listing:
        for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
            for name in names:
                listing.write(f"{kind} {name}\n")

share = 100.0 * len(touched) / len(base) if base else 0.0
print(f"eco changes: {len(added)} added, {len(removed)} removed, {len(resized)} resized, "
      f"{len(moved)} moved")
print(f"eco changes: {len(touched)} of {len(base)} base cells touched ({share:.2f}%), "
      f"limit {limit} ({arguments.limit_pct:g}%)")
if not base or len(touched) > limit:
    print(f"FAIL eco changes: {len(touched)} touched, over the limit of {limit}")
    sys.exit(1)
print("PASS eco changes")
