# ============================================================================
# layout_table.py
# Instance boxes of a database, the table that layout_picture.py draws
# ============================================================================
#
# Run: openroad -exit -no_init -python flow/layout_table.py DATABASE.odb OUT.tsv
# One row a line: name, kind (die, the master's type), x0, y0, x1, y1 in um.
# Tap, fill and decap cells are left out.

import sys

import odb

database, out = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
rows = [("die", "die", die.xMin(), die.yMin(), die.xMax(), die.yMax())]
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    box = inst.getBBox()
    rows.append((inst.getName(), master.getType(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
if len(rows) < 2:
    sys.exit("layout_table: no instances in " + database)
with open(out, "w") as table:
    for name, kind, x0, y0, x1, y1 in rows:
        table.write(f"{name}\t{kind}\t{x0 / unit}\t{y0 / unit}\t{x1 / unit}\t{y1 / unit}\n")
print(f"layout_table: {len(rows) - 1} instances")
