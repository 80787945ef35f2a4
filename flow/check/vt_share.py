import sys

import odb

LIMIT_PCT = 35.0

database = odb.dbDatabase.create()
database = odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# taps, fill and macros are not counted
cells = 0
slvt = 0
for inst in block.getInsts():
    cell = inst.getMaster()
    if cell.isBlock() or cell.isFiller() or cell.getName().startswith("TAPCELL"):
        continue
    cells += 1
    if cell.getName().endswith("_ASAP7_75t_SL"):
        slvt += 1

if cells == 0:
    sys.exit("vt share: no standard cells in the database")
share = 100.0 * slvt / cells
print(f"FIGURE slvt_share_pct {share:.1f}")
print(f"vt share: {slvt} SLVT of {cells} cells, limit {LIMIT_PCT:.0f}%")
if share > LIMIT_PCT:
    print(f"FAIL vt share: {share:.1f}% SLVT is over {LIMIT_PCT:.0f}%")
    sys.exit(1)
