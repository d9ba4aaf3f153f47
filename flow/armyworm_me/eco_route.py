# Armyworm-ME top ECO, second session: the detailed route of the nets that the ECO round touched (eco.tcl), with
# every other net's routed wires kept as they are. Run by openroad -python.
#
# The first session writes the patched layout as a DEF (eco_pre_route.def, the touched nets without wires), the
# names of the touched nets (eco_touched.txt) and the global route's guides (eco_pre_route.guide). This session
# reads the DEF with the kit's LEFs and the partition's, turns every other net into a special net whose routed
# shapes are special wires, so that the detailed router keeps them as they are and routes around them, routes the
# touched nets on their guides, gives the held nets their own wires back, and writes eco.odb.
#
# The detailed router on the first session's database (an .odb with the kept nets' wires in place) does not serve:
# on the routed database of runs/armyworm_me_route6.rst one run stopped with a segmentation fault while it built its
# guide query, and another counted 873,252 violations a fifth of the way through its first pass, with only the 504
# touched nets without wires.
#
# Before it writes eco.odb, this session compares every held net's wire with the routed database's (route.odb,
# scripts/kept_wires.py) and stops on any difference: the round of cc8b7e7 lost the router's patches of every kept net
# (extraction in the session that wrote eco_pre_route.odb), which only sign-off's routing check showed.

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, "scripts")
import kept_wires  # noqa: E402

build = os.environ["TOP_BUILD"]
platform_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
passes = os.environ["TOP_DROUTE_PASSES"]
# openroad -python does not pass its -threads to the router: the thread count is set here
threads = int(os.environ["TOP_DROUTE_THREADS"])


def stop(text):
    print(f"ECO route: {text}")
    sys.exit(1)


tech = Tech()
tech.readLef(os.path.join(platform_lef, "asap7_tech_1x_201209.lef"))
for flavour in ("L", "R", "SL"):
    tech.readLef(os.path.join(platform_lef, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
tech.readLef(os.environ["TOP_PARTITION_LEF"])
design = Design(tech)
design.readDef(os.path.join(build, "eco_pre_route.def"))
block = design.getBlock()

with open(os.path.join(build, "eco_touched.txt")) as file:
    touched = set(file.read().split())
if not touched:
    stop("no touched nets listed")

# Every net's guides from the first session: a guide file is a net's name, then '(', a box and layer a line, then ')'
guides = {}
with open(os.path.join(build, "eco_pre_route.guide")) as source:
    lines = source.read().split("\n")
index = 0
while index < len(lines):
    name = lines[index].strip()
    if not name:
        index += 1
        continue
    if index + 1 >= len(lines) or lines[index + 1].strip() != "(":
        stop(f"unparsed guide line {index + 1}: {lines[index]!r}")
    end = lines.index(")", index + 2)
    guides[name] = "\n".join(lines[index:end + 1])
    index = end + 1
missing = [name for name in touched if name not in guides]
print(f"ECO route: guides of {len(guides)} nets read, {len(missing)} touched nets without guides")

# A held net's routed shapes become special wires, and its own wire is kept aside, detached
held = {}


def hold(net):
    global shapes
    wire = net.getWire()
    swire = None
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    via = shape.getTechVia()
                    if via is None:
                        via = shape.getVia()
                    odb.dbSBox_create(swire, via, x, y, "NONE")
                else:
                    odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                      shape.yMax(), "NONE")
                shapes += 1
        wire.detach()
    net.setSpecial()
    held[net.getName()] = (net, wire, swire)


def release(name):
    net, wire, swire = held.pop(name)
    if swire is not None:
        odb.dbSWire_destroy(swire)
    net.clearSpecial()
    if wire is not None:
        wire.attach(net)


def markers(report):
    with open(report) as file:
        return sum(1 for line in file if line.startswith("violation type"))


# Kept wires over changed cells
# A kept net whose wire on M1 to M3 crosses a new, resized or moved cell is routed again as well: its wire was laid
# when the cell stood elsewhere or was not there, and may cover the cell's pins. On the routed database of cc8b7e7,
# 14 of the 15 shorts that the round left (touched against held nets on M2 and M3) lay on such a cell.
bucket = 2000
changed_cells = {}
changed_count = 0
with open(os.path.join(build, "eco_changed_cells.txt")) as file:
    for line in file:
        if not line.strip():
            continue
        box = tuple(int(value) for value in line.split())
        if len(box) != 4:
            stop(f"unparsed changed cell line {line!r}")
        changed_count += 1
        for column in range(box[0] // bucket, box[2] // bucket + 1):
            for row in range(box[1] // bucket, box[3] // bucket + 1):
                changed_cells.setdefault((column, row), []).append(box)
low_layers = {"M1", "M2", "M3"}


def over_changed_cell(wire):
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via.getBottomLayer().getName() not in low_layers:
                    continue
            elif shape.getTechLayer().getName() not in low_layers:
                continue
            x1, y1, x2, y2 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()
            for column in range(x1 // bucket, x2 // bucket + 1):
                for row in range(y1 // bucket, y2 // bucket + 1):
                    for box in changed_cells.get((column, row), ()):
                        if x1 < box[2] and x2 > box[0] and y1 < box[3] and y2 > box[1]:
                            return True
    return False


# One round: the touched nets are routed with every other net held. A second round that freed the nets named in
# the markers left (held ones too, on guides of their own wires) stopped at once with DRT-0218 (a guide not
# connected to the net's pins) on 11 of them on the routed database of runs/armyworm_me_route6.rst, so the markers
# that this round leaves stand, and are counted.
shapes = 0
freed = set()
for net in block.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    if name in touched:
        if net.getWire() is not None:
            stop(f"touched net {name} still has a wire")
    elif net.getWire() is not None and name in guides and over_changed_cell(net.getWire()):
        odb.dbWire_destroy(net.getWire())
        freed.add(name)
    else:
        hold(net)
touched |= freed
print(f"ECO route: {len(freed)} kept nets over the {changed_count} new, resized or moved cells routed again")
print(f"ECO route: {len(held)} nets held, {shapes} routed shapes made special wires")
design.evalTclString(f"set_thread_count {threads}")
# The layers of the top's global routes (fastroute.tcl): without them the router also took M8, M9 and Pad
design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
guide_path = os.path.join(build, "eco_touched.guide")
with open(guide_path, "w") as file:
    for name in sorted(touched):
        if name in guides:
            file.write(guides[name] + "\n")
design.evalTclString(f"read_guides {guide_path}")
report = os.path.join(build, "eco_drc.rpt")
if os.path.exists(report):
    os.remove(report)
design.evalTclString(
    f"detailed_route -output_drc {report} -drc_report_iter_step 1 -droute_end_iter {passes} -verbose 1")
if not os.path.exists(report):
    stop(f"the detailed router wrote no report {report}")
print(f"ECO route: {len(touched)} nets routed, {markers(report)} markers left")

# Every held net gets its wire back
for name in list(held):
    release(name)

unrouted = [name for name in touched
            if (net := block.findNet(name)) is not None and net.getWire() is None
            and len(net.getITerms()) + len(net.getBTerms()) >= 2]
if unrouted:
    stop(f"{len(unrouted)} touched nets have no wire after the detailed route, such as {unrouted[0]}")
# The supply connections of the grid stage (pdn.tcl), which a DEF does not carry
design.evalTclString("add_global_connection -net VDD -pin_pattern {^VDD$} -power")
design.evalTclString("add_global_connection -net VSS -pin_pattern {^VSS$} -ground")
design.evalTclString("global_connect")
# Every held net's wire as the detailed route stage left it
reference_database, reference = kept_wires.read_block(os.path.join(build, "route.odb"))
with open(os.path.join(build, "eco_removed.txt")) as file:
    removed = set(file.read().split())
compared, changed = kept_wires.compare(block, reference, touched | removed)
print(f"ECO route: {len(removed)} nets that the round removed left out of the comparison")
print(f"ECO route: {compared} kept nets compared with route.odb, {len(changed)} differ or are missing")
if changed or not compared:
    with open(os.path.join(build, "eco_kept_changed.txt"), "w") as file:
        file.write("\n".join(changed) + "\n")
    stop(f"kept wires changed, such as {', '.join(changed[:5])} (eco_kept_changed.txt)")
design.evalTclString(f"write_db {build}/eco.odb")
print("ECO route: eco.odb written")
design.evalTclString("check_supplies")
design.evalTclString("report_open_nets")
