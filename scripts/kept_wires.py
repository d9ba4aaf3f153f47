"""Kept wires: every net that an ECO round left alone must have the same routed wire as in the routed database.

Compares each net's wire, as its wire codes (paths with their layer and wire type, points, extensions, vias and
patches), between a database and the reference. The start of a path, a junction and a short count as one code, since
a DEF read back encodes the same wire with the other; a net's pin connections (ITERM, BTERM) are left out, since a
DEF does not carry them. A patch counts only as present, since the decoder's rectangle is not readable here.

Used by the ECO route (flow/armyworm_me/eco_route.py) on the database that it writes, and alone:

    openroad -python -exit scripts/kept_wires.py DATABASE REFERENCE [NAMES_FILE]

NAMES_FILE lists the nets left out of the comparison (the ECO's touched nets). Exit status 1 on any difference or
on a net of one database that the other lacks.
"""

import sys

import odb

D = odb.dbWireDecoder


def codes(wire):
    decoder = D()
    decoder.begin(wire)
    result = []
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return result
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            result.append(("path", decoder.getLayer().getName(), decoder.getWireType(), op == D.VWIRE))
        elif op == D.POINT:
            result.append(("point", tuple(decoder.getPoint())))
        elif op == D.POINT_EXT:
            result.append(("point", tuple(decoder.getPoint_ext())))
        elif op == D.VIA:
            result.append(("via", decoder.getVia().getName()))
        elif op == D.TECH_VIA:
            result.append(("via", decoder.getTechVia().getName()))
        elif op == D.RECT:
            result.append(("patch",))
        elif op == D.RULE:
            result.append(("rule",))
        elif op in (D.ITERM, D.BTERM):
            continue
        else:
            raise ValueError(f"unknown wire code {op} on {wire.getNet().getName()}")


def compare(block, reference, left_out):
    """Returns (nets compared, list of differing or missing net names)."""
    compared = 0
    bad = []
    for net in block.getNets():
        name = net.getName()
        if net.isSpecial() or name in left_out:
            continue
        other = reference.findNet(name)
        wire = net.getWire()
        if other is None:
            bad.append(name)
            continue
        other_wire = other.getWire()
        compared += 1
        if (wire is None) != (other_wire is None):
            bad.append(name)
        elif wire is not None and codes(wire) != codes(other_wire):
            bad.append(name)
    for net in reference.getNets():
        if not net.isSpecial() and net.getName() not in left_out and block.findNet(net.getName()) is None:
            bad.append(net.getName())
    return compared, bad


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        sys.exit(2)
    database, block = read_block(sys.argv[1])
    reference_database, reference = read_block(sys.argv[2])
    left_out = set()
    if len(sys.argv) == 4:
        with open(sys.argv[3]) as file:
            left_out = set(file.read().split())
    compared, bad = compare(block, reference, left_out)
    print(f"kept wires: {compared} nets compared, {len(bad)} differ or are missing"
          + (f", such as {', '.join(bad[:5])}" if bad else ""))
    sys.exit(1 if bad or not compared else 0)
