# Global-route overflow of the top by layer and region, from the router's gcell capacity and usage in a database:
# openroad -python -exit scripts/top_overflow.py build/armyworm_me/groute.odb
# Regions: the spine south and north of the inner corner, the 30 um port band of each partition, the rest of each
# partition, slot 3 west of the spine, and the gaps and margins. Also prints the 25 worst 20 x 40 um spots.
import sys, collections
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
half = die.xMax() / 2
parts = [i.getBBox() for i in block.getInsts() if i.getMaster().isBlock()]
spine = (half - 12 * dbu, half)
band = 30 * dbu
def region(x, y):
    if spine[0] <= x < spine[1]:
        return "spine-south" if y < die.yMax() / 2 else "spine-north"
    for b in parts:
        if b.xMin() <= x < b.xMax() and b.yMin() <= y < b.yMax():
            # port edge faces the spine
            if (b.xMax() <= spine[0] + 1 and x >= b.xMax() - band) or (b.xMin() >= spine[1] - 1 and x < b.xMin() + band):
                return "band"
            return "partition"
    if x < spine[0] and die.yMax() / 2 - 10 * dbu < y < die.yMax() / 2 + 130 * dbu and not any(b.yMin() <= y < b.yMax() for b in parts if b.xMax() <= spine[0] + 1):
        return "slot3"
    return "gaps/margins"
grid = block.getGCellGrid()
gx = list(grid.getGridX()) + [die.xMax()]
gy = list(grid.getGridY()) + [die.yMax()]
tot = collections.defaultdict(lambda: [0, 0, 0])
hot = collections.Counter()
for name in ("M2", "M3", "M4", "M5", "M6", "M7"):
    layer = db.getTech().findLayer(name)
    for c in range(len(gx) - 1):
        for r in range(len(gy) - 1):
            cap, use = grid.getCapacity(layer, c, r), grid.getUsage(layer, c, r)
            reg = region((gx[c] + gx[c + 1]) // 2, (gy[r] + gy[r + 1]) // 2)
            t = tot[(name, reg)]
            t[0] += cap; t[1] += use; t[2] += max(0, use - cap)
            if use > cap:
                hot[(name, reg, round(gx[c] / dbu / 20) * 20, round(gy[r] / dbu / 40) * 40)] += use - cap
for k in sorted(tot):
    cap, use, over = tot[k]
    if over:
        print(f"{k[0]:3} {k[1]:13} cap {cap:8} use {use:8} over {over:7}")
print("worst spots (layer, region, x~20um, y~40um):")
for k, v in hot.most_common(25):
    print(k, v)
