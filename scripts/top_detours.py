# Detoured signal nets of a routed database: those whose routed wire is longer than twice their pins' half-perimeter
# plus 30 um. Usage: openroad -python -exit scripts/top_detours.py DATABASE [REPORT]
# Prints the count, the wire beyond that bound and the ten worst nets; writes every such net to REPORT if given.

import sys

import odb
from openroad import Design, Tech

if len(sys.argv) < 2:
    print("usage: top_detours.py DATABASE [REPORT]")
    sys.exit(1)

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

nets = 0
detours = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    xs = []
    ys = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
            ys.append(y)
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        xs.append((box.xMin() + box.xMax()) // 2)
        ys.append((box.yMin() + box.yMax()) // 2)
    if len(xs) < 2:
        continue
    nets += 1
    span = (max(xs) - min(xs) + max(ys) - min(ys)) / dbu
    length = wire.getLength() / dbu
    bound = 2 * span + 30
    if length > bound:
        detours.append((length - bound, length, span, net.getName(), net.getSigType()))

detours.sort(reverse=True)
excess = sum(entry[0] for entry in detours)
print(f"detours: {len(detours)} of {nets} routed nets over twice their half-perimeter plus 30 um, "
      f"{excess:.0f} um beyond it")
for extra, length, span, name, kind in detours[:10]:
    print(f"detour: {name} ({kind}) spans {span:.1f} um, routed {length:.1f} um")
if len(sys.argv) > 2:
    with open(sys.argv[2], "w") as report:
        for extra, length, span, name, kind in detours:
            report.write(f"{name} {kind} span {span:.1f} routed {length:.1f}\n")
