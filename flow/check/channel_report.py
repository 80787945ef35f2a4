"""Print the cell density of each SRAM pin channel and the hold cells of a database.

Run as: openroad -python -exit flow/check/channel_report.py DATABASE
"""
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# the channels are the regions of the partial placement blockages
channels = []
for blockage in block.getBlockages():
    if blockage.getMaxDensity() < 100:
        box = blockage.getBBox()
        channels.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
if not channels:
    sys.exit("FAIL channel report: no channel blockages in the database")


def overlap(box, region):
    width = min(box.xMax(), region[2]) - max(box.xMin(), region[0])
    height = min(box.yMax(), region[3]) - max(box.yMin(), region[1])
    return max(width, 0) * max(height, 0)


cell_area = [0] * len(channels)
hold_in = [0] * len(channels)
holds = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
        continue
    box = inst.getBBox()
    is_hold = inst.getName().startswith("hold")
    holds += is_hold
    for index, region in enumerate(channels):
        area = overlap(box, region)
        if area:
            cell_area[index] += area
            hold_in[index] += is_hold

for index, region in enumerate(channels):
    area = (region[2] - region[0]) * (region[3] - region[1])
    print(f"channel x {region[0] / dbu:.1f} to {region[2] / dbu:.1f}, y {region[1] / dbu:.1f} to "
          f"{region[3] / dbu:.1f}: density {100 * cell_area[index] / area:.1f}%, "
          f"{hold_in[index]} hold cells")
print(f"FIGURE hold_cells {holds}")
