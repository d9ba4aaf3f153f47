#!/usr/bin/env python3
"""Partition outline from a synthesis: cell area x 1.35 plus the macros, at 53% utilization."""

import math
import sys

GROWTH = 1.35
UTILIZATION = 0.53
MACRO_AREA = 8 * 16.72 * 42.0 + 33.25 * 46.8
ASPECT = 198.0 / 110.0
SITE = 0.054
ROW = 0.27

figures = dict(line.split()[:2] for line in open(sys.argv[1]) if line.strip())
cells = float(figures["cell_area_um2"])
core = (cells * GROWTH + MACRO_AREA) / UTILIZATION
rows = math.ceil(math.sqrt(core / ASPECT) / ROW)
sites = math.ceil(core / (rows * ROW) / SITE)
print(f"# {cells:.0f} um2 of cells x {GROWTH} + {MACRO_AREA:.0f} um2 of macros at {UTILIZATION:.0%}: {core:.0f} um2")
print(f"set core_width {sites * SITE:.3f}")
print(f"set core_height {rows * ROW:.2f}")
