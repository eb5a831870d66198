# Cell density in tiles of the core
#
#   openroad -python -exit -no_init scripts/cell_density.py DATABASE.odb [TILE_UM]

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
tile = int(float(sys.argv[2] if len(sys.argv) > 2 else 10) * block.getDbUnitsPerMicron())
core = block.getCoreArea()
columns = (core.xMax() - core.xMin()) // tile
rows = (core.yMax() - core.yMin()) // tile

# Sum the cell area of each tile, taps and fill aside, and mark the tiles that a macro touches
cell_area = {}
covered = set()
for inst in block.getInsts():
    box = inst.getBBox()
    master = inst.getMaster()
    if master.isBlock():
        for column in range((box.xMin() - core.xMin()) // tile, (box.xMax() - core.xMin()) // tile + 1):
            for row in range((box.yMin() - core.yMin()) // tile, (box.yMax() - core.yMin()) // tile + 1):
                covered.add((column, row))
        continue
    if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    key = ((box.xMin() + box.xMax()) // 2 - core.xMin()) // tile, ((box.yMin() + box.yMax()) // 2 - core.yMin()) // tile
    cell_area[key] = cell_area.get(key, 0) + box.getDX() * box.getDY()

# Report the spread over the tiles clear of macros
free = [(column, row) for column in range(columns) for row in range(rows) if (column, row) not in covered]
if not free:
    print("cell_density: FAIL, no tile clear of macros")
    sys.exit(1)
density = sorted(cell_area.get(key, 0) / tile ** 2 for key in free)
empty = sum(1 for value in density if value < 0.05)
print(f"cell_density: {len(free)} tiles of {tile / block.getDbUnitsPerMicron():g} um clear of macros, "
      f"{empty} under 5% cells, median {density[len(density) // 2]:.2f}, "
      f"90th percentile {density[int(0.9 * len(density))]:.2f}, densest {density[-1]:.2f}")
