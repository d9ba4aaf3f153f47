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
import shutil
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


def release(name, keep_wire):
    net, wire, swire = held.pop(name)
    if swire is not None:
        odb.dbSWire_destroy(swire)
    net.clearSpecial()
    if wire is not None:
        if keep_wire:
            wire.attach(net)
        else:
            odb.dbWire_destroy(wire)


def marker_nets(report):
    """Signal nets named in the router's markers (the supply nets left out)"""
    names = set()
    with open(report) as file:
        for line in file:
            if line.strip().startswith("srcs:"):
                for source in line.split()[1:]:
                    if source.startswith("net:") and source[4:] not in ("VDD", "VSS"):
                        names.add(source[4:])
    return names


def markers(report):
    with open(report) as file:
        return sum(1 for line in file if line.startswith("violation type"))


# Round 1 routes the touched nets with every other net held. A later round routes again the nets named in the
# markers that are left, whether touched or held, with every other net held as routed so far, so that a marker
# between a touched and a held net can be mended on either side. Rounds stop when no marker is left, when a round
# leaves no fewer, or after three.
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

routing = set(touched)
previous = None
for round_number in (1, 2, 3):
    guide_path = os.path.join(build, f"eco_route_{round_number}.guide")
    with open(guide_path, "w") as file:
        for name in sorted(routing):
            if name in guides:
                file.write(guides[name] + "\n")
    for name in routing:
        net = block.findNet(name)
        if net is not None:
            net.clearGuides()
    design.evalTclString(f"read_guides {guide_path}")
    report = os.path.join(build, f"eco_drc_{round_number}.rpt")
    print(f"ECO route: round {round_number}, {len(routing)} nets routed, {len(held)} held")
    if os.path.exists(report):
        os.remove(report)
    design.evalTclString(
        f"detailed_route -output_drc {report} -drc_report_iter_step 1 -droute_end_iter {passes} -verbose 1")
    if not os.path.exists(report):
        stop(f"round {round_number}: the detailed router wrote no report {report}")
    count = markers(report)
    print(f"ECO route: round {round_number} leaves {count} markers")
    if count == 0 or (previous is not None and count >= previous) or round_number == 3:
        break
    previous = count
    # The routed nets are held as routed, and the nets of the markers are freed and lose their wires
    for net in block.getNets():
        if not net.isSpecial() and net.getName() not in held:
            hold(net)
    routing = marker_nets(report)
    for name in routing:
        if name in held:
            release(name, False)
    routing = {name for name in routing if block.findNet(name) is not None}
    for name in routing:
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)

# Every held net gets its wire back
for name in list(held):
    release(name, True)
shutil.copy(report, os.path.join(build, "eco_drc.rpt"))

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
