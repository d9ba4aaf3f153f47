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
# touched nets without wires. 'signoff help closing' reports the same (the held-net route from the .odb crashes, from
# the DEF it serves), and this is the way it describes.

import os
import sys

import odb
from openroad import Design, Tech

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


# One round: the touched nets are routed with every other net held. A second round that freed the nets named in
# the markers left (held ones too, on guides of their own wires) stopped at once with DRT-0218 (a guide not
# connected to the net's pins) on 11 of them on the routed database of runs/armyworm_me_route6.rst, so the markers
# that this round leaves stand, and are counted.
shapes = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    if net.getName() in touched:
        if net.getWire() is not None:
            stop(f"touched net {net.getName()} still has a wire")
    else:
        hold(net)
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
design.evalTclString(f"write_db {build}/eco.odb")
print("ECO route: eco.odb written")
design.evalTclString("check_supplies")
design.evalTclString("report_open_nets")
