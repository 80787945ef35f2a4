# wires over the pins of the nets to route
# With a line "*" in the file of stopped pins, every signal net loses its
# wires instead and only the clock nets keep theirs.
# A fresh pin access treats the wires that stay as fixed, so a wire of
# another net over a pin can leave it with no access point, and the route
# then stops with DRT-1231 (on r14 three times at the SE pin of
# u_miss_queue/entry_row[1][99], whose M2 pin spans the cell, under the M2
# wires of its neighbours). Every net with a wire on M1 to M3 over a pin of a
# net to route loses its wires as well and is routed again with it.
import sys

import odb

source, target = sys.argv[1:3]
stopped_pins = []
if len(sys.argv) > 3:
    with open(sys.argv[3]) as stream:
        stopped_pins = [line.strip() for line in stream if line.strip()]
whole_block = "*" in stopped_pins
stopped_pins = [name for name in stopped_pins if name != "*"]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
if whole_block:
    cleared = [net for net in block.getNets()
               if not net.isSpecial() and net.getWire() is not None and net.getSigType() != "CLOCK"]
    for net in cleared:
        odb.dbWire.destroy(net.getWire())
    print(f"eco_clear_pins: every signal net is routed again, {len(cleared)} nets lose their wires")
    odb.write_db(database, target)
    sys.exit(0)
dbu = block.getDbUnitsPerMicron()
halo = int(0.06 * dbu)
grid = 2 * dbu
layers = {"M1", "M2", "M3", "M4"}


def routed(net):
    return not net.isSpecial() and net.getWire() is not None


def pins(net):
    return len(net.getITerms()) + len(net.getBTerms())


to_route = [net for net in block.getNets()
            if not net.isSpecial() and net.getWire() is None and pins(net) > 1]

# A pin on which an earlier route stopped frees its own net and every wire
# within a micron of its cell.
for name in stopped_pins:
    inst_name, pin_name = name.rsplit("/", 1)
    inst = block.findInst(inst_name)
    if inst is None or inst.findITerm(pin_name) is None:
        sys.exit(f"eco_clear_pins: no pin {name}")
    net = inst.findITerm(pin_name).getNet()
    if net is not None and routed(net):
        odb.dbWire.destroy(net.getWire())
        to_route.append(net)
names = {net.getName() for net in to_route}

buckets = {}
boxes = 0
for name in stopped_pins:
    box = block.findInst(name.rsplit("/", 1)[0]).getBBox()
    rect = (box.xMin() - dbu, box.yMin() - dbu, box.xMax() + dbu, box.yMax() + dbu)
    for gx in range(rect[0] // grid, rect[2] // grid + 1):
        for gy in range(rect[1] // grid, rect[3] // grid + 1):
            buckets.setdefault((gx, gy), []).append(rect)
for net in to_route:
    for iterm in net.getITerms():
        box = iterm.getBBox()
        rect = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        boxes += 1
        for gx in range(rect[0] // grid, rect[2] // grid + 1):
            for gy in range(rect[1] // grid, rect[3] // grid + 1):
                buckets.setdefault((gx, gy), []).append(rect)


def hits(x0, y0, x1, y1):
    for gx in range(x0 // grid, x1 // grid + 1):
        for gy in range(y0 // grid, y1 // grid + 1):
            for rect in buckets.get((gx, gy), ()):
                if x1 >= rect[0] and x0 <= rect[2] and y1 >= rect[1] and y0 <= rect[3]:
                    return True
    return False


def over_a_pin(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return False
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if layer in layers:
                start = last if last is not None else point
                if hits(min(start[0], point[0]), min(start[1], point[1]),
                        max(start[0], point[0]), max(start[1], point[1])):
                    return True
            last = point
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if via is not None:
                layer = via.getTopLayer().getName()


# A clock net keeps its wires here too (see eco_legalize.tcl).
cleared = []
for net in block.getNets():
    if (routed(net) and net.getSigType() != "CLOCK" and net.getName() not in names
            and over_a_pin(net.getWire())):
        cleared.append(net)
for net in cleared:
    odb.dbWire.destroy(net.getWire())
print(f"eco_clear_pins: {len(to_route)} nets to route with {boxes} pins, "
      f"{len(cleared)} nets with wires over them lose their wires")
odb.write_db(database, target)
