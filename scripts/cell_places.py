# ==============================================================================
# cell_places.py  -  place of every standard cell of a database
# ==============================================================================
# Run as: openroad -python -exit scripts/cell_places.py DATABASE OUT.csv

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

count = 0
with open(sys.argv[2], "w") as out:
    out.write("name,cell,x_um,y_um\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getName().startswith("sg13g2_fill"):
            continue
        box = inst.getBBox()
        out.write(f"{inst.getName()},{master.getName()},{(box.xMin() + box.xMax()) / 2 / micron:.3f},"
                  f"{(box.yMin() + box.yMax()) / 2 / micron:.3f}\n")
        count += 1
if count == 0:
    sys.exit(f"cell_places: no standard cell in {sys.argv[1]}")
print(f"cell_places: {count} standard cells")
