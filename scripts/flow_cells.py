#!/usr/bin/env python3
"""Cell count, flops, threshold mix and area of a synthesized netlist."""

import collections
import gzip
import re
import sys


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = None
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found[1]
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found[1])
    return areas


def modules(path):
    text = re.sub(r"//.*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    found = {}
    for name, body in re.findall(r"\bmodule\s+(\S+?)\s*\(.*?;(.*?)\bendmodule\b", text, flags=re.S):
        found[name.lstrip("\\")] = re.findall(r"^\s*(\\?[\w$.\[\]]+)\s+(?:#\(.*?\)\s*)?\\?\S+\s*\(", body, flags=re.M)
    return found


def expand(design, top, counts, times=1):
    for master in design[top]:
        master = master.lstrip("\\")
        if master in ("assign", "wire", "input", "output", "inout", "reg"):
            continue
        if master in design:
            expand(design, master, counts, times)
        else:
            counts[master] += times


def main():
    netlist, top, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]
    areas = liberty_areas(libraries)
    counts = collections.Counter()
    expand(modules(netlist), top, counts)

    macros = {name: number for name, number in counts.items() if name.startswith("fakeram")}
    cells = {name: number for name, number in counts.items() if name not in macros}
    unknown = sorted(name for name in cells if name not in areas)
    if unknown:
        sys.exit(f"cells without Liberty area: {' '.join(unknown[:10])}")

    total = sum(cells.values())
    flops = sum(number for name, number in cells.items() if re.match(r"(DFF|SDF)", name))
    gates = sum(number for name, number in cells.items() if name.startswith("ICG"))
    flavour = collections.Counter()
    for name, number in cells.items():
        flavour[name.rsplit("_", 1)[1]] += number
    area = sum(areas[name] * number for name, number in cells.items())
    macro_area = sum(areas.get(name, 0.0) * number for name, number in macros.items())

    print(f"cells {total}")
    print(f"flops {flops}")
    print(f"clock_gates {gates}")
    for tag in ("L", "R", "SL"):
        print(f"vt_{tag} {flavour[tag]} {100.0 * flavour[tag] / max(total, 1):.1f}%")
    print(f"cell_area_um2 {area:.1f}")
    print(f"macros {sum(macros.values())}")
    print(f"macro_area_um2 {macro_area:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
