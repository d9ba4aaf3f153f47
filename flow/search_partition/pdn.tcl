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

# Over the window SRAM columns, which read every cycle, and on without a gap
# over the aligner, the SAD array and the source SRAM, which the placement
# spreads about 20 um either side of it. In the first sign-off run a gap
# between the two bands (x 92 to 104 um) held clock-tree buffers at 0.36%
# drop, against 0.4%.
set window_east 0
set source_east 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set east [expr {[[$inst getBBox] xMax] / double($microns)}]
  if {$name eq "fakeram_256x64"} {
    set window_east [expr {max($window_east, $east)}]
  } elseif {$name eq "fakeram7_64x256"} {
    set source_east [expr {max($source_east, $east)}]
  }
}
set spread 20.0
dense_band $core_left [expr {$source_east + $spread}]

# A pair at each row end beside a macro. The rows stop 2 um short of a macro,
# and the straps over that halo reach no rail, so a row end was fed from one
# side only: in the first sign-off run the worst drop, 0.92%, sat at an SRAM
# clock buffer at such a row end, 4.7 um from the nearest strap that reached
# its rail. The pair stands 0.1 um inside the row end, unless a strap of the
# bands already stands within 1 um of it. The core's own edges get one too.
proc strap_starts {} {
  global core_left pitch offset block microns
  set core_right [expr {[[$block getCoreArea] xMax] / double($microns)}]
  set starts {}
  for {set x [expr {$core_left + $offset}]} {$x < $core_right} {set x [expr {$x + $pitch}]} {
    lappend starts $x
  }
  return $starts
}
set band_starts {}
set first_band [expr {$core_left + $offset + $pitch / 2}]
for {set x $first_band} {$x <= $source_east + $spread} {set x [expr {$x + $pitch}]} {
  lappend band_starts $x
}
set starts [concat [strap_starts] $band_starts]
set pair_width [expr {2 * 0.12 + 0.072}]
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_ends [list [expr {[$box xMin] / double($microns)}] 1]
  lappend row_ends [list [expr {[$box xMax] / double($microns)}] -1]
}
set edge_pairs 0
foreach end [lsort -unique $row_ends] {
  lassign $end x direction
  # Left edge of the pair, 0.1 um inside the row, moved further in past any
  # strap of the bands that stands too close
  set covered 0
  set start [expr {$direction > 0 ? $x + 0.1 : $x - 0.1 - $pair_width}]
  foreach other $starts {
    set inside [expr {$direction > 0 ? $other - $x : $x - ($other + $pair_width)}]
    if {$inside >= 0.0 && $inside <= 1.0} {
      set covered 1
    }
  }
  if {$covered} {
    continue
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach other $starts {
      if {abs($other - $start) < $pair_width + 0.2} {
        set start [expr {$direction > 0 ? $other + $pair_width + 0.2 : $other - $pair_width - 0.2}]
        set moved 1
      }
    }
  }
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
    -offset [expr {$start - $core_left}] -number_of_straps 1
  lappend starts $start
  incr edge_pairs
}
puts "row-end strap pairs $edge_pairs"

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
