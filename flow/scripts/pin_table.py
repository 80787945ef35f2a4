import argparse
import csv
import os
import sys

import odb

INTERFACES = ("pw_", "redir_", "fill_", "miss_", "uq_", "ring_", "scan_")


def interface(name):
    base = name.split("[")[0]
    for prefix in INTERFACES:
        if base.startswith(prefix):
            return prefix
    return base


def pins(path):
    if not os.path.isfile(path):
        sys.exit(f"pin table: no database {path}")
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    found = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                x = (box.xMin() + box.xMax()) / 2
                y = (box.yMin() + box.yMax()) / 2
                if box.yMin() == die.yMin():
                    edge = "south, west half" if x < middle else "south, east half"
                    along = x
                elif box.yMax() == die.yMax():
                    edge, along = "north", x
                elif box.xMin() == die.xMin():
                    edge, along = "west", y
                elif box.xMax() == die.xMax():
                    edge, along = "east", y
                else:
                    edge, along = "inside", x
                found.append({
                    "pin": bterm.getName(),
                    "direction": bterm.getIoType().lower(),
                    "edge": edge,
                    "layer": box.getTechLayer().getName(),
                    "x_um": x / dbu,
                    "y_um": y / dbu,
                    "width_um": (box.xMax() - box.xMin()) / dbu,
                    "height_um": (box.yMax() - box.yMin()) / dbu,
                    "along_um": along / dbu,
                })
    return found


def write_table(path, rows):
    columns = ["pin", "direction", "edge", "layer", "x_um", "y_um", "width_um", "height_um"]
    with open(path, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(columns)
        for row in sorted(rows, key=lambda row: (row["edge"], row["along_um"])):
            writer.writerow([row["pin"], row["direction"], row["edge"], row["layer"]]
                            + [f"{row[column]:.3f}" for column in columns[4:]])


def summary(revisions):
    edges = ["north", "south, west half", "south, east half", "west", "east", "inside"]
    groups = {}
    for label, rows in revisions:
        for row in rows:
            key = (row["edge"], row["layer"])
            group = groups.setdefault(key, {"interfaces": set()})
            group["interfaces"].add(interface(row["pin"]))
            group.setdefault(label, []).append(row["along_um"])
    header = ["Edge", "Layer", "Interfaces"]
    for label, rows in revisions:
        header += [f"{label} pins", f"{label} span (um)"]
    lines = []
    for edge in edges:
        for layer in sorted({layer for (name, layer) in groups if name == edge}):
            group = groups[(edge, layer)]
            names = sorted(group["interfaces"], key=lambda name: (not name.endswith("_"), name))
            line = [edge, layer, ", ".join(f"``{name}``" for name in names)]
            for label, rows in revisions:
                positions = group.get(label, [])
                line.append(f"{len(positions)}")
                line.append(f"{min(positions):.3f} to {max(positions):.3f}" if positions else "")
            lines.append(line)
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(rule)


parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="+", help="one database, or LABEL=DATABASE pairs with --summary")
parser.add_argument("--table", help="CSV file for every pin of the one database")
parser.add_argument("--summary", action="store_true", help="reStructuredText table by edge and layer")
arguments = parser.parse_args(sys.argv[1:])

revisions = []
for entry in arguments.database:
    label, path = entry.split("=", 1) if "=" in entry else ("", entry)
    revisions.append((label, pins(path)))
if arguments.table:
    write_table(arguments.table, revisions[0][1])
if arguments.summary:
    summary(revisions)
