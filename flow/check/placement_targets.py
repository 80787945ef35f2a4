import argparse
import os
import re
import sys

import odb

SIDES = {
    "west": (("pw_", "redir_"), {"M4", "M6"}),
    "north": (("fill_", "miss_", "clk", "rst_n"), {"M5"}),
    "south": (("uq_",), {"M5"}),
    "east": (("ring_", "scan_", "clk_ring", "rst_ring_n"), {"M4", "M6"}),
}
COLUMNS = ["way0", "way1", "tag0", "way2", "way3"]
PINS_EAST = {"way0", "way2"}
CHAINS = {"clk": 16, "clk_ring": 1}

failures = []


def fail(group, text):
    failures.append(f"{group}: {text}")


def side_of(name):
    base = name.split("[")[0]
    for side, (prefixes, layers) in SIDES.items():
        for prefix in prefixes:
            if base == prefix or (prefix.endswith("_") and base.startswith(prefix)):
                return side, layers
    return None, None


def setting(name):
    if name not in os.environ:
        sys.exit(f"placement targets: {name} is not set, run the check from the flow's make")
    return os.environ[name]


def master(inst):
    return inst.getMaster().getName()


def driver(net):
    if net is None:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def clock_port(iterm):
    while True:
        source = driver(iterm.getNet())
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        inst = source.getInst()
        if master(inst).startswith("ICG"):
            iterm = inst.findITerm("CLK")
        else:
            iterm = single_input(inst)
            if iterm is None:
                return None


def scan_loads(net):
    """Scan inputs and output ports that a net reaches through buffers."""
    found = []
    pending = [net]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        found += [bterm for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and master(inst).startswith("SDFH"):
                found.append(iterm)
            elif re.match(r"(BUF|HB)", master(inst)):
                output = [i for i in inst.getITerms() if i.isOutputSignal()][0]
                pending.append(output.getNet())
    return found


parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--queue-half", choices=["west", "east"], default="west",
                    help="half of the south edge that holds the uq_ pins")
arguments = parser.parse_args(sys.argv[1:])
if not os.path.isfile(arguments.database):
    sys.exit(f"placement targets: no database {arguments.database}")
database = odb.dbDatabase.create()
database = odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# utilization and aspect
target = float(setting("UOC_UTILIZATION"))
margin = float(setting("UOC_UTILIZATION_MARGIN"))
aspect = float(setting("UOC_ASPECT"))
area = 0
for inst in block.getInsts():
    cell = inst.getMaster()
    # filler cells of a routed database are not placed logic
    if cell.getType() == "CORE_SPACER":
        continue
    area += cell.getWidth() * cell.getHeight()
utilization = 100.0 * area / (core.dx() * core.dy())
if not target - margin <= utilization <= target:
    fail("utilization", f"{utilization:.1f}% is outside {target - margin:.0f} to {target:.0f}%")
if abs(die.dx() / die.dy() - aspect) > 0.05:
    fail("outline", f"aspect {die.dx() / die.dy():.3f} is not {aspect}")

# srams
srams = {}
for inst in block.getInsts():
    if inst.getMaster().getType() != "BLOCK":
        continue
    name = inst.getName().replace("\\", "")
    match = re.fullmatch(r"g_way\[(\d)\]\.u_data_([ab])[./]u_ram|g_tag\[(\d)\]\.u_tag[./]u_ram", name)
    if match is None:
        fail("srams", f"{name} is not a planned SRAM")
    elif match.group(1) is not None:
        srams[(f"way{match.group(1)}", match.group(2))] = inst
    else:
        srams[(f"tag{match.group(3)}", "a")] = inst
expected = {(column, half) for column in COLUMNS for half in "ab"} - {("tag0", "b")}
if set(srams) != expected:
    fail("srams", f"found {sorted(srams)}")
    srams = {}

centre_line = (core.yMin() + core.yMax()) / 2
blockages = [blockage for blockage in block.getBlockages()]
for (column, half), inst in sorted(srams.items()):
    box = inst.getBBox()
    read_pin = inst.findITerm("rd_out[0]").getBBox()
    address_pin = inst.findITerm("addr_in[0]").getBBox()
    pins_east = read_pin.xMin() > (box.xMin() + box.xMax()) / 2
    north = box.yMin() >= centre_line
    if half == "a" and not north or half == "b" and north:
        fail("srams", f"{column} {half} is in the wrong row")
    if pins_east != (column in PINS_EAST):
        fail("srams", f"{column} {half} has its pins facing {'east' if pins_east else 'west'}")
    if abs(read_pin.yMin() - centre_line) > abs(address_pin.yMin() - centre_line):
        fail("srams", f"{column} {half} has its read data away from the centre line")
    planned = {(True, False): "R0", (True, True): "MY", (False, False): "MX", (False, True): "R180"}
    if inst.getOrient() != planned[(north, pins_east)]:
        fail("srams", f"{column} {half} is {inst.getOrient()}, planned {planned[(north, pins_east)]}")

    # keep-out in front of the pins, up to the next column
    others = [other.getBBox() for other in srams.values() if other is not inst]
    if pins_east:
        front = min([o.xMin() for o in others if o.xMin() >= box.xMax()] or [core.xMax()])
        channel = (box.xMax(), front)
    else:
        front = max([o.xMax() for o in others if o.xMax() <= box.xMin()] or [core.xMin()])
        channel = (front, box.xMin())
    covered = any(
        b.getBBox().xMin() <= channel[0] and b.getBBox().xMax() >= channel[1]
        and b.getBBox().yMin() <= box.yMin() and b.getBBox().yMax() >= box.yMax()
        and (b.isSoft() or b.getMaxDensity() < 100)
        for b in blockages)
    if not covered:
        fail("keep-outs", f"no blockage over the channel of {column} {half}, "
             f"x {channel[0] / dbu:.3f} to {channel[1] / dbu:.3f}")
if srams:
    order = sorted(COLUMNS, key=lambda column: srams[(column, "a")].getBBox().xMin())
    if order != COLUMNS:
        fail("srams", f"columns from west to east are {order}")

# pins
middle = (die.xMin() + die.xMax()) / 2
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    side, layers = side_of(name)
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if side is None or not boxes:
        fail("pins", f"{name} has no interface edge or no pin")
        continue
    for box in boxes:
        edges = {
            "west": box.xMin() == die.xMin(),
            "east": box.xMax() == die.xMax(),
            "north": box.yMax() == die.yMax(),
            "south": box.yMin() == die.yMin(),
        }
        layer = box.getTechLayer().getName()
        if not edges[side]:
            where = [edge for edge, on in edges.items() if on] or ["no"]
            fail("pins", f"{name} is on the {where[0]} edge, planned {side}")
        if layer not in layers:
            fail("pins", f"{name} is on {layer}, planned {'/'.join(sorted(layers))}")
        if edges["south"] and arguments.queue_half == "west" and box.xMax() > middle:
            fail("pins", f"{name} is on the east half of the south edge")
        if edges["south"] and arguments.queue_half == "east" and box.xMin() < middle:
            fail("pins", f"{name} is on the west half of the south edge")

# scan chains
chains = {}
for index in range(sum(CHAINS.values())):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = f"scan_out[{index}]"
    if scan_in is None:
        fail("scan", f"no port scan_in[{index}]")
        continue
    flops = []
    clocks = set()
    loads = scan_loads(scan_in.getNet())
    while len(loads) == 1 and isinstance(loads[0], odb.dbITerm) and len(flops) < 100000:
        flop = loads[0].getInst()
        flops.append(flop)
        clocks.add(clock_port(flop.findITerm("CLK")))
        loads = scan_loads(flop.findITerm("QN").getNet())
    if len(loads) != 1 or loads[0].getName() != scan_out:
        fail("scan", f"chain {index} does not end on {scan_out} after {len(flops)} flops")
    if len(clocks) != 1:
        fail("scan", f"chain {index} crosses clocks {sorted(map(str, clocks))}")
    chains[index] = (flops, clocks)
scan_flops = [inst for inst in block.getInsts() if master(inst).startswith("SDFH")]
stitched = sum(len(flops) for flops, clocks in chains.values())
if stitched != len(scan_flops):
    fail("scan", f"{stitched} of {len(scan_flops)} scan flops are in chains")
for clock, count in CHAINS.items():
    found = sum(1 for flops, clocks in chains.values() if clocks == {clock})
    if found != count:
        fail("scan", f"{found} chains on {clock}, planned {count}")

# routing layers
layers = [layer.getName() for layer in database.getTech().getLayers()
          if layer.getType() == "ROUTING"]
low = setting("MIN_ROUTING_LAYER")
high = setting("MAX_ROUTING_LAYER")
if layers.index(low) < layers.index("M1") or high != "M7":
    fail("layers", f"signals route on {low} to {high}, planned within M1 to M7 up to M7")

for line in failures:
    print(f"FAIL {line}")
print(f"placement targets: {utilization:.1f}% utilization, {len(srams)} SRAMs, "
      f"{len(chains)} chains of {stitched} flops, {len(failures)} failures")
sys.exit(1 if failures else 0)
