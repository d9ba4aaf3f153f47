# Search partition power grid, M1 to M6

source flow/common/libraries.tcl
read_db build/search_partition/floorplan.odb
source flow/common/cells.tcl

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($microns)}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6, pins on M6
set pitch 5.4
set offset 0.3
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513

# Twice the M5 straps over a band: a second pair halfway between each pair of
# the core grid, from x1 to x2
proc dense_band {x1 x2} {
  global core_left pitch offset
  set first [expr {int(ceil(($x1 - $core_left - $offset - $pitch / 2) / $pitch))}]
  set start [expr {$offset + $pitch / 2 + $first * $pitch}]
  set count [expr {int(floor(($x2 - $core_left - $start) / $pitch)) + 1}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $start -number_of_straps $count
}

# Over the window SRAM columns, which read every cycle
set window_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set window_east [expr {max($window_east, [[$inst getBBox] xMax] / double($microns))}]
  }
}
dense_band $core_left $window_east

# Over the source SRAM and the SAD array, which the placement centres under
# it and spreads about 20 um to either side
set spread 20.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set box [$inst getBBox]
    dense_band [expr {[$box xMin] / double($microns) - $spread}] [expr {[$box xMax] / double($microns) + $spread}]
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are M4 bars across the macro, joined by the M5 straps above
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db build/search_partition/pdn.odb
