import sys

import odb

# bad input for vt_share.py: every cell with an SLVT twin is swapped to it
database = odb.dbDatabase.create()
database = odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
swapped = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    for flavour in ("_ASAP7_75t_R", "_ASAP7_75t_L"):
        if name.endswith(flavour):
            twin = database.findMaster(name[: -len(flavour)] + "_ASAP7_75t_SL")
            if twin:
                inst.swapMaster(twin)
                swapped += 1
odb.write_db(database, sys.argv[2])
print(f"swapped {swapped} cells to SLVT")
