# Usage: openroad -python -exit scripts/check_instance_ir.py TOP_DATABASE TOP_RUN PARTITION_RUN
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

import odb

# Specification's limit, per rail
LIMIT_PCT = 3.0
VIRUS_MARGIN = 1.25
PARTITIONS = 8
RAILS = ("VDD", "VSS")
COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")


class Unreadable(Exception):
    pass


def report_of(run):
    path = run / "report.json"
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")


def check_of(report, run, name):
    check = report.get("checks", {}).get(name)
    if not isinstance(check, dict):
        raise Unreadable(f"{run}/report.json has no {name} check")
    return check


def figure(check, run, name):
    value = check.get("figures", {}).get(name, {}).get("value")
    if not isinstance(value, (int, float)):
        raise Unreadable(f"{run}/report.json gives no {name}")
    return float(value)


def rail_level(run, rail):
    path = run / "ir" / f"{rail}.log"
    try:
        found = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V$", path.read_text(), re.M)
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if not found:
        raise Unreadable(f"{path} gives no supply voltage")
    return float(found.group(1))


def voltages(path):
    """Every row of a voltage file, as (instance, terminal, x, y, volts)."""
    rows = []
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if header is None or any(column not in header for column in COLUMNS):
                raise Unreadable(f"{path}: the header {header} lacks one of {', '.join(COLUMNS)}")
            index = [header.index(column) for column in COLUMNS]
            for number, row in enumerate(reader, start=2):
                try:
                    instance, terminal, _, x, y, volts = (row[position] for position in index)
                    rows.append((instance.replace("\\", ""), terminal, float(x), float(y), float(volts)))
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}, line {number}: cannot parse {','.join(row)!r}")
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if not rows:
        raise Unreadable(f"{path} holds no voltage")
    return rows


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 24), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


# Supply pins of each instance, in the top's frame
def supply_pins(database):
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    pins = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getName() != "search_partition":
            continue
        transform = instance.getTransform()
        name = instance.getName().replace("\\", "")
        pins[name] = {}
        for rail in RAILS:
            shapes = []
            for pin in master.findMTerm(rail).getMPins():
                for box in pin.getGeometry():
                    corners = []
                    for x, y in ((box.xMin(), box.yMin()), (box.xMax(), box.yMax())):
                        point = odb.Point(x, y)
                        transform.apply(point)
                        corners.append((point.x() / dbu, point.y() / dbu))
                    (x0, y0), (x1, y1) = corners
                    shapes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            pins[name][rail] = shapes
    return pins


def on_pin(shapes, x, y):
    slack = 0.0005
    return any(x0 - slack <= x <= x1 + slack and y0 - slack <= y <= y1 + slack for x0, y0, x1, y1 in shapes)


def main(top_database, top_run, partition_run):
    # Instances and their supply pins
    if not top_database.is_file():
        raise Unreadable(f"{top_database} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(top_database))
    pins = supply_pins(database)
    if len(pins) != PARTITIONS:
        raise Unreadable(f"{top_database} holds {len(pins)} search_partition instances, not {PARTITIONS}")

    # Power of each run
    # Drop is linear in current, so each run's drop is scaled by 1.25 times the virus power over the power that
    # its IR check used. A partition's virus power is its own run's. The top's is its own logic plus eight
    # partitions at that figure, since the top's run may have counted an older partition.
    top_report = report_of(top_run)
    partition_report = report_of(partition_run)
    top_power = check_of(top_report, top_run, "power")
    partition_mw = figure(check_of(partition_report, partition_run, "power"), partition_run, "power_mw")
    top_mw = figure(top_power, top_run, "power_mw")
    top_macro_mw = figure(top_power, top_run, "macro_power_mw")
    counted = [float(value) for note in top_power.get("notes", [])
               for value in re.findall(r"each search_partition counts with the ([\d.]+) mW of its own run", note)]
    if len(counted) != 1:
        raise Unreadable(f"{top_run}/report.json does not say the power with which each partition counts")
    if abs(counted[0] * PARTITIONS - top_macro_mw) > 0.01 * PARTITIONS:
        raise Unreadable(f"{top_run}/report.json: its macro power {top_macro_mw:.2f} mW is not {PARTITIONS} partitions"
                         f" at {counted[0]:.2f} mW")
    top_own_mw = top_mw - top_macro_mw
    top_scale = VIRUS_MARGIN * (top_own_mw + PARTITIONS * partition_mw) / top_mw
    partition_scale = VIRUS_MARGIN
    print(f"top run {top_run}: {top_mw:.2f} mW, {top_own_mw:.2f} mW of its own and {PARTITIONS} partitions at"
          f" {counted[0]:.2f} mW; drop scaled by {top_scale:.4f}")
    print(f"partition run {partition_run}: {partition_mw:.2f} mW; drop scaled by {partition_scale:.4f}")
    used = top_report.get("inputs", {}).get(str(top_database))
    if used is None:
        print(f"note: the top run did not read {top_database}")
    elif used != digest(top_database):
        print(f"note: the top run read another version of {top_database}")

    # Feed of the partition run
    # A partition run fed over its whole M6 pins leaves out the drop along M6 between the top's vias.
    partition_ir = check_of(partition_report, partition_run, "ir")
    notes = " ".join(partition_ir.get("notes", []))
    for rail in RAILS:
        fed = re.search(rf"\b{rail} at the (\d+) points of power\.sources", notes)
        if not fed:
            raise Unreadable(f"{partition_run}: {rail} was not fed at power.sources points ({notes or 'no note'})")
        print(f"partition {rail} fed at {fed.group(1)} points")

    # Supplies and limit
    levels = {}
    for rail in RAILS:
        levels[rail] = rail_level(top_run, rail)
        if abs(rail_level(partition_run, rail) - levels[rail]) > 1e-6:
            raise Unreadable(f"the runs hold {rail} at different voltages")
    supply = levels["VDD"] - levels["VSS"]
    limit_mv = LIMIT_PCT / 100 * supply * 1e3
    print(f"supply {supply:.3f} V, limit {LIMIT_PCT:g}% or {limit_mv:.2f} mV at {VIRUS_MARGIN:g} times the virus power")

    # The partition's run is fed as its worst-placed instance is, so its drop stands for every instance.
    failures = []
    worst = None
    for rail in RAILS:
        # Partition's own worst drop
        rows = voltages(partition_run / "ir" / f"{rail}.voltage.csv")
        own_v, own_at = max((abs(volts - levels[rail]), instance) for instance, _, _, _, volts in rows)
        print(f"partition {rail} worst {own_v * 1e3:.3f} mV at {own_at}")

        # Top's drop at each instance's supply pins
        rows = voltages(top_run / "ir" / f"{rail}.voltage.csv")
        at_pins = {name: [] for name in pins}
        for instance, terminal, x, y, volts in rows:
            if instance in at_pins and terminal == rail:
                if not on_pin(pins[instance][rail], x, y):
                    raise Unreadable(f"{top_run}/ir/{rail}.voltage.csv: {instance} {rail} at ({x:g}, {y:g}) lies on"
                                     f" no {rail} pin of the instance in {top_database}")
                at_pins[instance].append(abs(volts - levels[rail]))
        for name in sorted(pins):
            if not at_pins[name]:
                raise Unreadable(f"{top_run}/ir/{rail}.voltage.csv has no {rail} row for {name}")
            top_v = max(at_pins[name])
            total_mv = (top_v * top_scale + own_v * partition_scale) * 1e3
            share = 100 * total_mv / (supply * 1e3)
            verdict = "pass" if total_mv <= limit_mv else "FAIL"
            print(f"{verdict:4}  {name} {rail}: top {top_v * 1e3:.3f} mV x {top_scale:.4f} + partition"
                  f" {own_v * 1e3:.3f} mV x {partition_scale:.4f} = {total_mv:.3f} mV, {share:.3f}%"
                  f" (at most {LIMIT_PCT:g}%)")
            if verdict != "pass":
                failures.append(f"{name} {rail} at {share:.3f}%")
            if worst is None or share > worst[0]:
                worst = (share, f"{name} {rail}")

    if failures:
        print(f"INSTANCE IR CHECK FAIL: {len(failures)} over {LIMIT_PCT:g}%, worst {worst[0]:.3f}% at {worst[1]}")
        return 1
    print(f"INSTANCE IR CHECK PASS: worst {worst[0]:.3f}% at {worst[1]}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("INSTANCE IR CHECK FAIL: give the top database, the top's sign-off run and the partition's")
        sys.exit(1)
    try:
        status = main(*(Path(argument) for argument in sys.argv[1:]))
    except Unreadable as error:
        print(f"INSTANCE IR CHECK FAIL: {error}")
        status = 1
    except Exception as error:
        print(f"INSTANCE IR CHECK FAIL: {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
