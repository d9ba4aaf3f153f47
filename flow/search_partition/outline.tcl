# Partition outline in um, frozen from the first synthesis at CANDIDATES = 6:
# 3,355 um2 of cells x 1.35 plus 7,174 um2 of macros at 53% utilization is
# 22,081 um2 (scripts/flow_outline.py)
set core_width 198.990
set core_height 110.97
set core_margin 1.08

# Port band: along the east edge the top runs its vertical buses on M7 and
# reaches them by M6 jogs, so the partition keeps its M6 there to the supply
# straps. The band is as wide as the top's strap-free M7 band.
set port_band 30.0
