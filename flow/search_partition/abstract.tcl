# Search partition abstract for the top: LEF, SDC, and the Liberty model of
# the one corner that this session loads (FLOW_CORNERS). With several corners
# loaded, every model would get the slow corner's clock-to-output.

source flow/common/libraries.tcl

# Latest database of the partition
foreach stage {final eco route cts place} {
  if {[file exists build/search_partition/$stage.odb]} {
    break
  }
}
read_db build/search_partition/$stage.odb
source flow/common/cells.tcl

set corner [lindex $corners 0]
puts "abstract from $stage.odb at $corner"

# Extracted wires where the final stage wrote them. The kit has one set of
# extraction rules, so the typical model takes the slow corner's file.
set parasitics build/search_partition/$stage.$corner.spef
if {$corner eq "TT"} {
  set parasitics build/search_partition/$stage.SS.spef
}
if {[file exists $parasitics]} {
  read_spef $parasitics
} elseif {$stage eq "final"} {
  error "$parasitics is missing"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# The model would count the clock port's driving cell into every arc (about
# 22 ps at SS), and the top drives the pin with its own tree. OpenSTA can't
# take a driving cell off again (set_drive 0 leaves it in place), so clk is
# kept out of set_driving_cell while the constraints are read.
rename ::set_driving_cell ::sdc_set_driving_cell
proc ::set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ne "clk"} {
      lappend ports $port
    }
  }
  ::sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}

if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc constraints/search_partition.func.sdc
read_sdc constraints/search_partition.scan.sdc
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}

rename ::set_driving_cell {}
rename ::sdc_set_driving_cell ::set_driving_cell

# Constraints for the hand-off, as the views see them
if {$corner eq "SS"} {
  write_sdc -no_timestamp build/search_partition/search_partition.sdc
}

report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name search_partition_$corner -cell_name search_partition build/search_partition/search_partition_$corner.lib
# The LEF blocks M1 to M6 over the whole partition, except M6 over the port
# band, which the routing stage kept free of signal wires for the top's jogs
# onto its M7 buses. The band is first checked in a LEF of the real signal
# shapes.
if {$corner eq "SS"} {
  source flow/search_partition/outline.tcl
  set lef build/search_partition/search_partition.lef
  write_abstract_lef -bloat_occupied_layers $lef
  # Signal shapes only: the supply straps come off in this session's copy
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
    }
  }
  # Kept in a folder of its own: KLayout reads every LEF beside a DEF that it
  # streams, and a second MACRO search_partition there stopped the final
  # stage's GDS (Duplicate MACRO name).
  file mkdir build/search_partition/band_check
  write_abstract_lef build/search_partition/band_check/search_partition_shapes.lef
  set die [[ord::get_db_block] getDieArea]
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set band_west [expr {([$die xMax] - round($port_band * $microns)) / double($microns)}]

  set stream [open build/search_partition/band_check/search_partition_shapes.lef]
  set shapes [read $stream]
  close $stream
  set obstructions [string range $shapes [string first "  OBS" $shapes] end]
  set layer ""
  set in_band 0
  foreach line [split $obstructions "\n"] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      continue
    }
    if {$layer eq "M6" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2] && $x2 > $band_west} {
      incr in_band
    }
  }
  if {$in_band} {
    error "$in_band M6 shapes of the partition lie in the port band (x > $band_west um)"
  }

  set stream [open $lef]
  set text [read $stream]
  close $stream
  # The supply pins have M6 shapes too, so only the obstruction section is edited
  set start [string last "  OBS" $text]
  set pins [string range $text 0 [expr {$start - 1}]]
  set obstructions [string range $text $start end]
  set pattern {(LAYER M6 ;\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)(\s+\S+\s*;)}
  if {$start < 0 || [regexp -all $pattern $obstructions] != 1} {
    error "expected one M6 obstruction in $lef"
  }
  regexp $pattern $obstructions -> head left middle right tail
  regsub $pattern $obstructions "\\1\\2\\3[format %.3f $band_west]\\5" obstructions

  # Supply pins in 5.4 um pieces
  # The IR solver feeds a block at the middle of each of its supply pin shapes. With each M6 strap as one shape,
  # a partition's whole current entered the top's grid along one column at its centre, where the partition's cells
  # draw it along the straps' whole length (runs/armyworm_me_ir_early.rst). The pieces abut, so the metal is the same.
  set piece 5.4
  set supply ""
  set split {}
  foreach line [split $pins "\n"] {
    if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line]} {
      set supply 1
    } elseif {[regexp {^\s*END (VDD|VSS)\s*$} $line]} {
      set supply ""
    }
    if {$supply ne "" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      if {$x2 - $x1 <= $y2 - $y1} {
        error "supply pin shape $x1 $y1 $x2 $y2 is not a horizontal strap"
      }
      for {set x $x1} {$x2 - $x > 1e-6} {set x [expr {$x + $piece}]} {
        lappend split [format "%sRECT %.3f %s %.3f %s ;" $indent $x $y1 [expr {min($x + $piece, $x2)}] $y2]
      }
      continue
    }
    lappend split $line
  }
  set pins [join $split "\n"]

  set stream [open $lef w]
  puts -nonewline $stream $pins$obstructions
  close $stream
  puts "M6 obstruction ends at $band_west um, [expr {$right - $band_west}] um short of the port edge"
}
