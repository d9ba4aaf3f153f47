# Vertical wires and tracks across each spine section: openroad -python -exit scripts/top_spine_tracks.py DATABASE REPORT
# Each cut is a horizontal line 2 um inside a partition's south or north edge, or 1 um south of the inner corner.
# Wires are the global route's guides on M3, M5 and M7 that cross the cut. Tracks are those of the layer's grid that
# no supply strap or partition obstruction covers, and capacity and usage are the router's own gcell figures.

import collections
import re
import sys

import odb

database, report = sys.argv[-2], sys.argv[-1]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
half_width, half_height = die.xMax() // 2, die.yMax() // 2
band = 30 * dbu
layers = ["M3", "M5", "M7"]

partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "search_partition"),
                    key=lambda inst: (inst.getBBox().xMin(), inst.getBBox().yMin()))
west = [inst for inst in partitions if inst.getBBox().xMax() <= half_width]
port_edge = max(inst.getBBox().xMax() for inst in west)
regions = {"west band": (port_edge - band, port_edge), "spine": (port_edge, half_width),
           "east band": (half_width, half_width + band)}

# Cuts, south to north
cuts = [("corner", half_height - dbu)]
for inst in west:
    box = inst.getBBox()
    index = re.search(r"g_partition\\?\[(\d+)", inst.getName())[1]
    cuts += [(f"p{index} south", box.yMin() + 2 * dbu), (f"p{index} north", box.yMax() - 2 * dbu)]
cuts.sort(key=lambda cut: cut[1])


def regions_at(y):
    """The regions open at this height: no east band beside the notch."""
    return {name: span for name, span in regions.items() if not (name == "east band" and y > half_height)}


# Obstructions on each layer: supply straps and the partitions' own
blocked = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                blocked[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for inst in partitions:
    outline = inst.getBBox()
    mirrored = inst.getOrient() == "MY"
    for obstruction in inst.getMaster().getObstructions():
        x1, x2 = obstruction.xMin(), obstruction.xMax()
        if mirrored:
            x1, x2 = outline.getDX() - x2, outline.getDX() - x1
        blocked[obstruction.getTechLayer().getName()].append(
            (outline.xMin() + x1, outline.yMin() + obstruction.yMin(), outline.xMin() + x2, outline.yMin() + obstruction.yMax()))


def tracks(layer_name, x1, x2, y):
    layer = tech.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    positions = grid.getGridX()
    clearance = layer.getWidth() // 2 + layer.getSpacing()
    boxes = [box for box in blocked[layer_name] if box[1] <= y <= box[3] and box[2] + clearance > x1 and box[0] - clearance < x2]
    inside = [x for x in positions if x1 <= x < x2]
    free = [x for x in inside if not any(box[0] - clearance < x < box[2] + clearance for box in boxes)]
    return len(inside), len(free)


# Guides that cross each cut
crossing = collections.defaultdict(set)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for guide in net.getGuides():
        layer = guide.getLayer().getName()
        if layer not in layers:
            continue
        box = guide.getBox()
        centre = (box.xMin() + box.xMax()) // 2
        for name, y in cuts:
            if box.yMin() < y < box.yMax():
                for region, (x1, x2) in regions_at(y).items():
                    if x1 <= centre < x2:
                        crossing[name, region, layer].add(net.getName())

# Router capacity and usage on the gcell row of each cut
grid = block.getGCellGrid()
grid_x, grid_y = grid.getGridX(), grid.getGridY()


def router(layer_name, x1, x2, y):
    layer = tech.findLayer(layer_name)
    row = max(index for index, start in enumerate(grid_y) if start <= y)
    columns = [index for index, start in enumerate(grid_x) if x1 <= start < x2]
    return (sum(grid.getCapacity(layer, column, row) for column in columns),
            sum(grid.getUsage(layer, column, row) for column in columns))


lines = [f"Spine sections of {block.getName()}: vertical wires across each cut against the tracks there",
         f"spine x {regions['spine'][0] / dbu:.3f} to {regions['spine'][1] / dbu:.3f} um, bands {band / dbu:.0f} um wide", "",
         f"{'cut':<14} {'y um':>8} {'region':<10} {'layer':<5} {'tracks':>6} {'free':>6} {'capacity':>8} {'usage':>6} {'wires':>6} {'use %':>6}"]
for name, y in cuts:
    total_wires = total_free = 0
    for region, (x1, x2) in regions_at(y).items():
        for layer in layers:
            raw, free = tracks(layer, x1, x2, y)
            capacity, usage = router(layer, x1, x2, y)
            wires = len(crossing[name, region, layer])
            total_wires += wires
            total_free += free
            share = f"{100.0 * wires / free:.0f}" if free else "-"
            lines.append(f"{name:<14} {y / dbu:>8.3f} {region:<10} {layer:<5} {raw:>6} {free:>6} {capacity:>8.0f} {usage:>6.0f} {wires:>6} {share:>6}")
    lines.append(f"{name:<14} {y / dbu:>8.3f} {'section':<10} {'all':<5} {'':>6} {total_free:>6} {'':>8} {'':>6} {total_wires:>6} "
                 f"{100.0 * total_wires / max(total_free, 1):>6.0f}")
    lines.append("")
open(report, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
