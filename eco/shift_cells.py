import sys

import odb

source, target, share = sys.argv[1], sys.argv[2], float(sys.argv[3])
database = odb.dbDatabase.create()
database = odb.read_db(database, source)
block = database.getChip().getBlock()

# every n-th movable standard cell one site to the east, until the share of all is reached
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"]
movable = [inst for inst in cells if not inst.isFixed()]
wanted = int(len(cells) * share / 100) + 1
step = max(1, len(movable) // wanted)
site = movable[0].getMaster().getSite().getWidth()
shifted = 0
for inst in movable[::step][:wanted]:
    x, y = inst.getLocation()
    inst.setLocation(x + site, y)
    shifted += 1
odb.write_db(database, target)
print(f"shifted {shifted} of {len(cells)} cells by one site")
