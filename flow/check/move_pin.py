import sys

import odb

database = odb.dbDatabase.create()
database = odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
bterm = block.findBTerm(sys.argv[3])
for pin in bterm.getBPins():
    for box in pin.getBoxes():
        width = box.xMax() - box.xMin()
        height = box.yMax() - box.yMin()
        layer = box.getTechLayer()
    odb.dbBPin.destroy(pin)

# the same pin shape, moved to the middle of the east half of the south edge
pin = odb.dbBPin.create(bterm)
x = die.xMin() + 3 * die.dx() // 4
odb.dbBox.create(pin, layer, x, die.yMin(), x + width, die.yMin() + height)
odb.write_db(database, sys.argv[2])
print(f"moved {sys.argv[3]} to x {x / block.getDbUnitsPerMicron():.3f} on the south edge")
