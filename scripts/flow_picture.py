# Placement picture, cells coloured by unit: openroad -python -exit scripts/flow_picture.py DATABASE PNG
# With a solver's voltage file after them (VOLTAGE_CSV, from an IR run of VDD or VSS), cells are coloured by their
# drop instead, against the partition's budget of 0.4% of 0.7 V: blue none, green half, red the budget or over.

import csv
import struct
import sys
import zlib

import numpy
from openroad import Design, Tech

arguments = sys.argv[sys.argv.index(next(a for a in sys.argv if a.endswith((".odb", ".db")))):]
database, image = arguments[0], arguments[1]
voltages = arguments[2] if len(arguments) > 2 else None
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()

# Units by instance name, first match wins
colours = [
    ("u_sad_array", (214, 39, 40)),
    ("u_row_aligner", (255, 127, 14)),
    ("u_cost_select", (44, 160, 44)),
    ("u_sequencer", (148, 103, 189)),
    ("u_fill_port", (31, 119, 180)),
    ("u_source_buffer", (23, 190, 207)),
    ("", (140, 140, 140)),
]

die = block.getDieArea()
width = 1600
scale = width / die.dx()
height = int(die.dy() * scale) + 1
picture = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def fill(box, colour, frame=None):
    x1, x2 = int(box.xMin() * scale), max(int(box.xMax() * scale), int(box.xMin() * scale) + 1)
    y1, y2 = int(box.yMin() * scale), max(int(box.yMax() * scale), int(box.yMin() * scale) + 1)
    picture[height - y2:height - y1, x1:x2] = colour
    if frame:
        picture[height - y2:height - y1, [x1, x2 - 1]] = frame
        picture[[height - y2, height - y1 - 1], x1:x2] = frame


def heat(share):
    share = min(max(share, 0.0), 1.0)
    if share < 0.5:
        return (0, int(510 * share), int(255 * (1 - 2 * share)))
    return (int(510 * (share - 0.5)), int(255 * (2 - 2 * share)), 0)


drops = {}
if voltages:
    budget = 0.004 * 0.7
    with open(voltages) as stream:
        for row in csv.DictReader(stream):
            level = 0.7 if "VDD" in voltages.rsplit("/", 1)[-1] else 0.0
            name = row["Instance"].replace("\\", "")
            drops[name] = max(drops.get(name, 0.0), abs(float(row["Voltage"]) - level) / budget)
    if not drops:
        sys.exit(f"no voltages in {voltages}")

core = block.getCoreArea()
fill(core, (245, 245, 245), (120, 120, 120))
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName()
    if voltages and name.replace("\\", "") in drops and not master.getName().startswith("FILLER"):
        fill(inst.getBBox(), heat(drops[name.replace("\\", "")]), (20, 20, 20) if master.isBlock() else None)
    elif master.isBlock():
        fill(inst.getBBox(), (60, 60, 70), (20, 20, 20))
    elif voltages:
        continue
    elif not master.getName().startswith("TAPCELL"):
        fill(inst.getBBox(), next(colour for prefix, colour in colours if name.startswith(prefix)))
for port in block.getBTerms():
    if port.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in port.getBPins():
        for box in pin.getBoxes():
            y = height - int((box.yMin() + box.yMax()) / 2 * scale)
            x = int(box.xMax() * scale)
            picture[y, max(x - 6, 0):x] = (200, 0, 0)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


rows = b"".join(b"\0" + row.tobytes() for row in picture)
with open(image, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    out.write(chunk(b"IEND", b""))
