# Top-level pictures: openroad -python -exit scripts/top_picture.py KIND DATABASE PNG [DATA [SUPPLY]]
# KIND is placement (cells by unit), congestion (the global route's worst layer in each gcell), ir (the drop at
# each instance in a voltage file, DATA, against the top's 2.0% of SUPPLY volts, 0.63 by default) or violations (the detailed
# router's markers in its report, DATA, one square each, coloured by layer).

import csv
import re
import struct
import sys
import zlib

import numpy
import odb

start = next(index for index, word in enumerate(sys.argv) if word in ("placement", "congestion", "ir", "violations"))
kind, database, image = sys.argv[start:start + 3]
data = sys.argv[start + 3] if kind in ("ir", "violations") else None
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
scale = 1.0 / dbu
width, height = int(die.dx() * scale) + 1, int(die.dy() * scale) + 1
picture = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def pixels(x1, y1, x2, y2):
    """Rows and columns of a box in database units, at least one pixel."""
    left, right = int(x1 * scale), max(int(x2 * scale), int(x1 * scale) + 1)
    low, high = int(y1 * scale), max(int(y2 * scale), int(y1 * scale) + 1)
    return slice(height - high, height - low), slice(left, right)


def frame(x1, y1, x2, y2, colour):
    rows, columns = pixels(x1, y1, x2, y2)
    picture[rows, columns.start] = colour
    picture[rows, columns.stop - 1] = colour
    picture[rows.start, columns] = colour
    picture[rows.stop - 1, columns] = colour


def heat(value):
    """Blue through green and yellow to red for 0 to 1, dark red above."""
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 190, 80)), (0.66, (240, 220, 40)), (1.0, (220, 40, 30))]
    if value > 1.0:
        return (120, 0, 0)
    for (low, colour_low), (high, colour_high) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(colour_low, colour_high))
    return stops[-1][1]


# Notch and partitions
half_width, half_height = die.xMax() // 2, die.yMax() // 2
notch = pixels(half_width, half_height, die.xMax(), die.yMax())
picture[notch] = (225, 225, 225)
partitions = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for inst in partitions:
    box = inst.getBBox()
    picture[pixels(box.xMin(), box.yMin(), box.xMax(), box.yMax())] = (70, 70, 80)

if kind == "placement":
    units = [("u_fetch", (31, 119, 180)), ("u_dispatcher", (214, 39, 40)), ("u_collector", (44, 160, 44)),
             ("u_axil_regs", (148, 103, 189)), ("u_predictor", (255, 127, 14)), ("u_mapper", (140, 86, 75)),
             ("", (120, 120, 120))]
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith("TAPCELL"):
            continue
        box = inst.getBBox()
        name = inst.getName()
        picture[pixels(box.xMin(), box.yMin(), box.xMax(), box.yMax())] = next(
            colour for prefix, colour in units if name.startswith(prefix))
elif kind == "congestion":
    grid = block.getGCellGrid()
    grid_x, grid_y = list(grid.getGridX()) + [die.xMax()], list(grid.getGridY()) + [die.yMax()]
    layers = [db.getTech().findLayer(name) for name in ("M2", "M3", "M4", "M5", "M6", "M7")]
    for column in range(len(grid_x) - 1):
        for row in range(len(grid_y) - 1):
            worst = None
            for layer in layers:
                capacity, usage = grid.getCapacity(layer, column, row), grid.getUsage(layer, column, row)
                if capacity > 0 and usage < capacity or usage > capacity:
                    share = usage / capacity if capacity else 2.0
                    worst = share if worst is None else max(worst, share)
            if worst is not None:
                picture[pixels(grid_x[column], grid_y[row], grid_x[column + 1], grid_y[row + 1])] = heat(worst)
elif kind == "ir":
    # Drop against the top's 2.0% of the supply, from the solver's voltage at each instance. The supply is the
    # argument after the voltage file: 0.63 V by default, the early run's; sign-off's runs are at 0.7 V.
    supply = float(sys.argv[start + 4]) if len(sys.argv) > start + 4 else 0.63
    budget = 0.02 * supply
    boxes = {inst.getName().replace("\\", ""): inst.getBBox() for inst in partitions}
    with open(data) as stream:
        rows = list(csv.DictReader(stream))
    level = supply if "VDD" in data.rsplit("/", 1)[-1] else 0.0
    for row in sorted(rows, key=lambda row: row["Instance"] not in boxes):
        drop = abs(float(row["Voltage"]) - level)
        name = row["Instance"].replace("\\", "")
        if name in boxes:
            box = boxes[name]
            picture[pixels(box.xMin(), box.yMin(), box.xMax(), box.yMax())] = heat(drop / budget)
        else:
            x, y = float(row["X location"]) * dbu, float(row["Y location"]) * dbu
            picture[pixels(x - dbu, y - dbu, x + dbu, y + dbu)] = heat(drop / budget)

elif kind == "violations":
    # Markers of the detailed router's report: "bbox = ( x1, y1 ) - ( x2, y2 ) on Layer M2", in um. Every marker
    # line must be read, and a report with none is an error, since the picture would show a clean layout.
    colours = {"M1": (120, 120, 120), "M2": (31, 119, 180), "M3": (44, 160, 44), "M4": (255, 127, 14),
               "M5": (214, 39, 40), "M6": (148, 103, 189), "M7": (140, 86, 75)}
    pattern = re.compile(r"bbox = \( *(-?[0-9.]+), *(-?[0-9.]+) *\) - \( *(-?[0-9.]+), *(-?[0-9.]+) *\) on Layer (\S+)")
    markers = 0
    with open(data) as stream:
        for line in stream:
            if "bbox" not in line:
                continue
            found = pattern.search(line)
            if not found:
                sys.exit(f"violations: marker line not read: {line.strip()}")
            x1, y1, x2, y2 = (float(value) * dbu for value in found.groups()[:4])
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            picture[pixels(x - dbu, y - dbu, x + dbu, y + dbu)] = colours.get(found.group(5), (0, 0, 0))
            markers += 1
    if not markers:
        sys.exit(f"violations: no markers in {data}")
    print(f"violations: {markers} markers drawn")

# Outline of the L
corners = [(0, 0), (die.xMax(), 0), (die.xMax(), half_height), (half_width, half_height), (half_width, die.yMax()),
           (0, die.yMax()), (0, 0)]
for (x1, y1), (x2, y2) in zip(corners, corners[1:]):
    rows, columns = pixels(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    picture[min(rows.start, height - 1):max(rows.stop, rows.start + 1), min(columns.start, width - 1):columns.stop] = (0, 0, 0)
for inst in partitions:
    box = inst.getBBox()
    frame(box.xMin(), box.yMin(), box.xMax(), box.yMax(), (20, 20, 20))
for port in block.getBTerms():
    if port.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in port.getBPins():
        for box in pin.getBoxes():
            picture[pixels(box.xMin() - dbu, box.yMin() - dbu, box.xMax() + dbu, box.yMax() + dbu)] = (200, 0, 0)


def chunk(tag, payload):
    return struct.pack(">I", len(payload)) + tag + payload + struct.pack(">I", zlib.crc32(tag + payload))


with open(image, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(b"".join(b"\0" + line.tobytes() for line in picture), 9)))
    out.write(chunk(b"IEND", b""))
