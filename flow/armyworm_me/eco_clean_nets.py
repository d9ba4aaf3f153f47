# Armyworm-ME top ECO clean-up, first session: the nets to route again after the ECO route. Run by openroad -python.
#
# The ECO route (eco_route.py) routes the nets that the ECO round touched with every other net held as it is. On the
# build of runs/armyworm_me_route10.rst it left 9 markers, 8 of them shorts of touched nets against the via stacks of
# an M7 supply strap in the spine or against a held net, all at x 204 to 209 um (eco_drc.rpt); each such short is an
# LVS short at sign-off. It also gave one touched net in the spine, u_dispatcher/net1533, 277.6 um of wire for pins
# 33.3 um apart (the half perimeter of their box), and that detour alone set the worst setup path at sign-off
# (-215.6 ps at SS, into the dispatcher's queue_data registers). This stage lists:
#
# - the signal nets named in each marker;
# - every signal net whose routed wire is over DETOUR times its pins' half perimeter and over DETOUR_LENGTH long;
# - every other signal net with a wire on M1 to M5 within WINDOW (um) of a marker or of the pins' box of such a net,
#   so that the clean-up's route (eco_clean.tcl, then eco_route.py) has their tracks to place the others again.
#
# Clock nets are listed only where a marker names them, so that the tree keeps its wires.
#
#     openroad -python -exit eco_clean_nets.py DATABASE OUTPUT MARKERS [MARKERS ...]
#
# MARKERS are the detailed router's reports. OUTPUT gets one net name a line, and is empty when there is nothing to
# route again.

import re
import sys

import odb

WINDOW = 1.0
DETOUR = 4.0
DETOUR_LENGTH = 100.0
LAYERS = {"M1", "M2", "M3", "M4", "M5"}

if len(sys.argv) < 4:
    sys.exit("usage: eco_clean_nets.py DATABASE OUTPUT MARKERS [MARKERS ...]")
database_path, output_path = sys.argv[1:3]
markers_paths = sys.argv[3:]
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
if block is None:
    sys.exit(f"eco_clean_nets: {database_path} has no block")
dbu = block.getDbUnitsPerMicron()

# A marker is three lines: its type and sources, its box and layer
marker = re.compile(r"^violation type: (?P<type>.+?)\s+srcs: (?P<srcs>.*?)\s+bbox = \((?P<x1>[-\d.]+), (?P<y1>[-\d.]+)\) - "
                    r"\((?P<x2>[-\d.]+), (?P<y2>[-\d.]+)\) on Layer (?P<layer>\S+)\s*$")
windows = []
named = set()
text = ""
for markers_path in markers_paths:
    with open(markers_path) as file:
        text += file.read() + "\n"
# The report puts each marker's fields on lines of their own; they are joined first, a marker a line
joined = re.sub(r"\n\s*(srcs:|bbox)", r"\t\1", text)
for line in joined.split("\n"):
    if not line.strip():
        continue
    found = marker.match(line)
    if not found:
        sys.exit(f"eco_clean_nets: unparsed marker line {line!r}")
    for source in found["srcs"].split():
        kind, _, name = source.partition(":")
        if kind == "net":
            named.add(name)
    box = [float(found[key]) for key in ("x1", "y1", "x2", "y2")]
    windows.append(tuple(round(value * dbu) for value in
                         (box[0] - WINDOW, box[1] - WINDOW, box[2] + WINDOW, box[3] + WINDOW)))
print(f"eco_clean_nets: {len(windows)} markers, nets named in them: {' '.join(sorted(named)) or 'none'}")

# Detours
window = round(WINDOW * dbu)
detoured = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getWire() is None:
        continue
    boxes = [term.getBBox() for term in net.getITerms()] + [term.getBBox() for term in net.getBTerms()]
    if len(boxes) < 2:
        continue
    xs = [(box.xMin() + box.xMax()) // 2 for box in boxes]
    ys = [(box.yMin() + box.yMax()) // 2 for box in boxes]
    perimeter = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
    length = net.getWire().getLength() / dbu
    if length > DETOUR * perimeter and length > DETOUR_LENGTH:
        detoured.append(net.getName())
        named.add(net.getName())
        windows.append((min(xs) - window, min(ys) - window, max(xs) + window, max(ys) + window))
        print(f"eco_clean_nets: {net.getName()} has {length:.1f} um of wire for a half perimeter of {perimeter:.1f} um")
print(f"eco_clean_nets: {len(detoured)} nets with a detour")


def near(wire):
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape_path = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape_path):
            shape = shape_path.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via.getBottomLayer().getName() not in LAYERS:
                    continue
            elif shape.getTechLayer().getName() not in LAYERS:
                continue
            for x1, y1, x2, y2 in windows:
                if shape.xMin() < x2 and shape.xMax() > x1 and shape.yMin() < y2 and shape.yMax() > y1:
                    return True
    return False


freed = []
for net in block.getNets():
    name = net.getName()
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    if name in named or (net.getSigType() != "CLOCK" and windows and near(net.getWire())):
        freed.append(name)
# A net of the first round's markers that the second round removed (a buffer taken out joins its two nets) has no
# wire left to route again
missing = [name for name in named if block.findNet(name) is None]
if missing:
    print(f"eco_clean_nets: nets of the markers no longer in the database: {' '.join(sorted(missing))}")
with open(output_path, "w") as file:
    file.write("".join(name + "\n" for name in sorted(freed)))
print(f"eco_clean_nets: {len(freed)} nets to route again")
