# Armyworm-ME top power grid: rails, M7 straps over the partitions and the spine, M8 and M9 from the bumps

read_db $::env(TOP_BUILD)/floorplan.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set half_width [expr {$die_width / 2}]
set half_height [expr {$die_height / 2}]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins {M9}

# Rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 over the partitions
# A VDD and a VSS strap every 10.8 um across each column, so that no partition M6 strap runs more than 5.4 um from a
# feed of its net. The pattern runs on through the 30 um signal band beside each port edge, where the top's vertical
# buses take the M7 tracks between the straps in groups of about 75, and its last pair stands 1.5 um inside the
# port edge. Without straps there, the band's M6 would be fed only from its far side, a drop that neither level's
# analysis counts.
set partition_width [expr {[[[ord::get_db] findMaster search_partition] getWidth] / double($dbu)}]
set strap 0.544
set pair_pitch 10.8
set pairs [expr {int($partition_width / $pair_pitch)}]
set west_port_edge [expr {$half_width - 12.0}]
set west_offset [expr {$west_port_edge - 1.5 - $strap - $pair_pitch / 2 - ($pairs - 1) * $pair_pitch}]
add_pdn_stripe -grid top -layer M7 -width $strap -spacing [expr {$pair_pitch / 2 - $strap}] -pitch $pair_pitch \
    -offset $west_offset -number_of_straps $pairs
add_pdn_stripe -grid top -layer M7 -width $strap -spacing [expr {$pair_pitch / 2 - $strap}] -pitch $pair_pitch \
    -offset [expr {$half_width + 1.5}] -number_of_straps [expr {$pairs + 1}]

# Outer edges of both columns
# The patterns from the port edges left the last VDD strap 15.2 um (west column) and 10.7 um (east column) in from
# the columns' outer edges, so the partitions' M6 straps there were fed from one side only. Fed at those vias alone,
# the partition read 0.710% of VDD drop against its 0.4% beside its west window SRAMs. One more pair stands at each
# outer edge, over the partitions' M6 pins, which begin 1.08 um in. In the west column, the new VDD strap stands
# 5 um in, since with it at 1.6 um the drop beside the window SRAMs (9.4 um in) was still 0.3997%.
add_pdn_stripe -grid top -layer M7 -width $strap -spacing 0.6 -pitch $pair_pitch -offset 5.0 -number_of_straps 1 \
    -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width $strap -spacing 0.6 -pitch $pair_pitch \
    -offset [expr {$half_width + $partition_width - 4.0}] -number_of_straps 1 -nets {VDD VSS}

# M7 in the spine
# One pair feeds the spine's rows and leaves most of its M3, M5 and M7 tracks to the buses. At 0.16 um the pair read
# 2.45% of VDD drop beside the densest stretch of the spine (runs/armyworm_me_route3.rst); at 0.288 um it takes about
# four more of the spine's 187 M7 tracks and has twice the cuts to each rail.
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 1.28 -pitch 12.0 -offset [expr {$half_width - 6.8}] \
    -number_of_straps 1

# M8 and M9 from the bumps
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# Vias
# Every stack through V6, and M8 to M9, at a set cut pitch, since the default arrays break the V6 and V8 spacing
# rules. The rails' stacks to M7 came out at 66 nm, a 34 nm gap, and sign-off's DRC found 29,376 such V6 markers
# (runs/armyworm_me_route3.rst).
# The rails' stacks are two cuts wide. With a cut at every 78 nm of the 0.544 um strap (seven), each stack's M3 bar
# was 0.496 um wide, 14 of M3's 36 nm tracks, at every rail of its net under every strap: the detailed route of
# runs/armyworm_me_route6.rst left all its 19 markers and both LVS shorts on M3 against those bars, 12 of 16 on scan
# enable nets whose pins sat under a stack. Two cuts leave bars of 0.106 um on M3 (three tracks). The stack's one
# V5 cut, which M6's width allows, was already its narrowest level.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078} -max_columns 2
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions, fed on their M6 straps from the M7 straps above
define_pdn_grid -name partitions -macro -cells search_partition -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

write_db $::env(TOP_BUILD)/pdn.odb
