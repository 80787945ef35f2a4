"""Half-way points of routed nets, for the ECO revision's repeaters.

usage: route_midpoints.py DATABASE NETS OUT

NETS lists one net name a line (as the database spells it). For each, OUT
gets a line: name, routed length and the driver-to-farthest-load straight
(Manhattan) length in um, and the point half-way along the net's wires, in
database units. The wires are walked in the order in which the database
stores them; on a net with two pins that is the one path from driver to load.
A net without wires gets the middle of its pins instead, and says so.
"""
import sys

import odb


def segments(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    found = []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return found
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            if last is not None and point != last:
                found.append((last, point))
            last = point


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def main():
    source, names_file, target = sys.argv[1:4]
    database = odb.dbDatabase.create()
    odb.read_db(database, source)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    with open(names_file) as stream:
        names = [line.strip() for line in stream if line.strip()]
    lines = []
    for name in names:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"route_midpoints: no net {name}")
        points = [centre(iterm.getBBox()) for iterm in net.getITerms()]
        points += [centre(bterm.getBBox()) for bterm in net.getBTerms()]
        driver = [centre(iterm.getBBox()) for iterm in net.getITerms() if iterm.isOutputSignal()]
        start = driver[0] if driver else points[0]
        straight = max(abs(x - start[0]) + abs(y - start[1]) for x, y in points)
        wire = net.getWire()
        parts = segments(wire) if wire is not None else []
        total = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in parts)
        if total == 0:
            x = sum(p[0] for p in points) // len(points)
            y = sum(p[1] for p in points) // len(points)
            lines.append(f"{name}\t0\t{straight / dbu:.1f}\t{x}\t{y}\tunrouted")
            continue
        half = total / 2
        walked = 0
        for a, b in parts:
            length = abs(b[0] - a[0]) + abs(b[1] - a[1])
            if walked + length >= half:
                share = (half - walked) / length
                x = int(a[0] + share * (b[0] - a[0]))
                y = int(a[1] + share * (b[1] - a[1]))
                break
            walked += length
        lines.append(f"{name}\t{total / dbu:.1f}\t{straight / dbu:.1f}\t{x}\t{y}\trouted")
    with open(target, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"route_midpoints: {len(lines)} nets")


main()
