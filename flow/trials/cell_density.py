# Cell-area density in square bins of a placed or routed database, with the hold buffers counted in each bin.
# Usage, from the project root: openroad -python -threads 1 -exit flow/trials/cell_density.py DATABASE.odb [BIN_UM]
import collections
import sys

import odb

db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
bin_um = float(sys.argv[2]) if len(sys.argv) > 2 else 5.0
area = collections.Counter()
cells = collections.Counter()
hold = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(("TAP", "FILL", "DECAP")):
        continue
    x, y = inst.getLocation()
    key = (int(x / dbu / bin_um), int(y / dbu / bin_um))
    area[key] += master.getWidth() * master.getHeight() / dbu / dbu
    cells[key] += 1
    if inst.getName().startswith("hold"):
        hold[key] += 1
for key, used in sorted(area.items(), key=lambda item: -item[1])[:15]:
    print(f"density: bin at {key[0] * bin_um:.0f},{key[1] * bin_um:.0f} um: {used / bin_um ** 2 * 100:.0f}% "
          f"in {cells[key]} cells, {hold[key]} hold buffers")
print(f"density: {sum(hold.values())} hold buffers in all")
