import sys

import odb

# bad inputs for global_place.tcl: one SRAM moved west by a number of
# microns, or with the vias of its own grid removed
mode, source, output, name = sys.argv[1:5]
database = odb.dbDatabase.create()
database = odb.read_db(database, source)
block = database.getChip().getBlock()
found = [inst for inst in block.getInsts() if inst.getName().replace("\\", "") == name]
if not found:
    sys.exit(f"break macro: no instance {name}")
inst = found[0]

if mode == "move":
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x - int(float(sys.argv[5]) * block.getDbUnitsPerMicron()), y)
    inst.setPlacementStatus("LOCKED")
    print(f"moved {name} {sys.argv[5]} um west")
elif mode == "unvia":
    box = inst.getBBox()
    removed = 0
    for swire in block.findNet("VDD").getSWires():
        for wire in list(swire.getWires()):
            if wire.isVia() and box.xMin() <= wire.xMin() and wire.xMax() <= box.xMax() \
                    and box.yMin() <= wire.yMin() and wire.yMax() <= box.yMax():
                odb.dbSBox.destroy(wire)
                removed += 1
    print(f"removed {removed} VDD vias over {name}")
else:
    sys.exit(f"break macro: no mode {mode}")
odb.write_db(database, output)
