# Usage: openroad -python -exit scripts/partition_sources.py [TOP_DATABASE [OUTPUT]]
import sys

import odb

top_database = sys.argv[1] if len(sys.argv) > 1 else "build/armyworm_me/final.odb"
output = sys.argv[2] if len(sys.argv) > 2 else "signoff/search_partition_sources.toml"
rails = ("VDD", "VSS")

database = odb.dbDatabase.create()
odb.read_db(database, top_database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
master = database.findMaster("search_partition")
instances = [instance for instance in block.getInsts() if instance.getMaster().getName() == "search_partition"]
if master is None or not instances:
    sys.exit(f"no search_partition instance in {top_database}")

# Partition M6 straps
# The abstract cuts each strap into pieces, so touching pieces on one track are joined again.
straps = {}
for rail in rails:
    pieces = sorted((box.yMin(), box.yMax(), box.xMin(), box.xMax())
                    for pin in master.findMTerm(rail).getMPins() for box in pin.getGeometry()
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == "M6")
    joined = []
    for low, high, left, right in pieces:
        if joined and joined[-1][0] == low and joined[-1][1] == high and left <= joined[-1][3]:
            joined[-1][3] = max(joined[-1][3], right)
        else:
            joined.append([low, high, left, right])
    straps[rail] = joined
    if not joined:
        sys.exit(f"search_partition has no M6 pin on {rail}")

# Top M7 straps and M6 to M7 vias
m7 = {}
vias = {}
for rail in rails:
    m7[rail] = []
    vias[rail] = []
    for wire in block.findNet(rail).getSWires():
        for box in wire.getWires():
            if not box.isVia():
                if box.getTechLayer().getName() == "M7":
                    m7[rail].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                continue
            via = box.getTechVia() or box.getBlockVia()
            if via.getBottomLayer().getName() == "M6" and via.getTopLayer().getName() == "M7":
                vias[rail].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# Master frame of a top point, by orientation
FRAME = {"R0": lambda x, y: (x, y), "R90": lambda x, y: (y, -x), "R180": lambda x, y: (-x, -y),
         "R270": lambda x, y: (-y, x), "MY": lambda x, y: (-x, y), "MX": lambda x, y: (x, -y),
         "MYR90": lambda x, y: (-y, -x), "MXR90": lambda x, y: (y, x)}


def local(instance, x, y):
    origin_x, origin_y = instance.getOrigin()
    return FRAME[instance.getOrient()](x - origin_x, y - origin_y)


def local_box(instance, box):
    xs, ys = zip(*(local(instance, x, y) for x in (box[0], box[2]) for y in (box[1], box[3])))
    return (min(xs), min(ys), max(xs), max(ys))


def on_strap(strap, x, y):
    low, high, left, right = strap
    return low <= y <= high and left <= x <= right


# Crossings of each instance
# A crossing is an M7 strap of the rail over one of its M6 pins. It feeds the partition only where a via joins
# the two, so the centre of each via on a pin is a feed point, in the partition's own coordinates.
survey = {}
for instance in instances:
    name = instance.getName().replace("\\", "")
    outline = instance.getBBox()
    mapped = local_box(instance, (outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax()))
    if mapped != (0, 0, master.getWidth(), master.getHeight()):
        sys.exit(f"{name}: its outline does not map onto the master's in orientation {instance.getOrient()}")
    survey[name] = {}
    for rail in rails:
        points = {}
        for box in vias[rail]:
            x, y = local(instance, (box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
            for index, strap in enumerate(straps[rail]):
                if on_strap(strap, x, y):
                    points.setdefault(index, []).append(x)
        crossings = 0
        for box in m7[rail]:
            west, south, east, north = local_box(instance, box)
            crossings += sum(1 for low, high, left, right in straps[rail]
                             if west < right and east > left and south <= low and north >= high)

        # Longest stretch of M6 from its nearest via
        reach = 0
        for index, (low, high, left, right) in enumerate(straps[rail]):
            xs = sorted(points.get(index, []))
            if not xs:
                reach = max(reach, right - left)
                continue
            gaps = [xs[0] - left, right - xs[-1]] + [(b - a) / 2 for a, b in zip(xs, xs[1:])]
            reach = max(reach, max(gaps))
        feeds = [(x, (straps[rail][index][0] + straps[rail][index][1]) // 2)
                 for index in sorted(points) for x in sorted(points[index])]
        survey[name][rail] = {"crossings": crossings, "feeds": feeds, "reach": reach}

# Worst-placed instance
# Fewest vias on the rail that has fewer, then the longest stretch of M6 from its nearest via on either rail,
# then the first in name order.
def rank(name):
    entry = survey[name]
    return (min(len(entry[rail]["feeds"]) for rail in rails), -max(entry[rail]["reach"] for rail in rails), name)


for name in sorted(survey):
    entry = survey[name]
    print(name, "  ".join(f"{rail} {entry[rail]['crossings']} crossings {len(entry[rail]['feeds'])} vias"
                          f" reach {entry[rail]['reach'] / dbu:.3f} um" for rail in rails))
worst = min(survey, key=rank)
print(f"worst placed: {worst}")

with open(output, "w") as stream:
    stream.write(f"# Generated by scripts/partition_sources.py from {top_database}. Do not edit.\n")
    stream.write(f"# The partition is fed only where the top's M7 straps via down onto its M6 pins, as placed for\n")
    stream.write(f"# {worst}: the instance with the fewest vias on either rail, then the longest M6 run\n")
    stream.write("# from its nearest via.\n\n")
    stream.write("[power.sources]\n")
    for rail in rails:
        entry = survey[worst][rail]
        stream.write(f"# {len(entry['feeds'])} vias at {entry['crossings']} crossings, M6 at most "
                     f"{entry['reach'] / dbu:.3f} um from a via\n")
        stream.write(f"{rail} = [\n")
        for x, y in entry["feeds"]:
            stream.write(f'    ["M6", {x / dbu:.3f}, {y / dbu:.3f}],\n')
        stream.write("]\n")
print(f"wrote {output}")
