# Channel widths of the top floorplan. Usage:
#   openroad -exit -no_init scripts/check_channels.tcl  (DATABASE in the environment)
#
# A channel is the free strip in front of one edge of a partition instance, up to the nearest facing edge of
# another partition, of a placement blockage (the notch) or of the die. Top logic and wires can sit in it. Where
# two rectangles face each other over only part of an edge, that part is measured on its own. A strip that could
# hold a partition is a slot for top logic (slot 3), not a channel. Every channel must be at most 12 um wide, and
# no partition may overlap another, the notch or the die edge.

set database $::env(DATABASE)
set limit 12.0

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc corners {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# Partitions and blockages
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [string map {\\ ""} [$inst getName]] [corners [$inst getBBox]]]
  }
}
set blockages {}
set index 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [list "blockage $index" [corners [$blockage getBBox]]]
  }
  incr index
}
set die [corners [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
puts "die [um $die_x0] [um $die_y0] [um $die_x1] [um $die_y1], [llength $partitions] partitions,\
  [llength $blockages] placement blockages"
if {[llength $partitions] == 0} {
  puts "CHANNEL CHECK FAIL: no partition instances in $database"
  exit 1
}

# Overlaps and the die edge
set obstacles [concat $partitions $blockages]
foreach entry $partitions {
  lassign $entry name rectangle
  lassign $rectangle x0 y0 x1 y1
  if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
    puts "FAIL  $name reaches outside the die"
    incr failures
  }
  foreach other $obstacles {
    lassign $other other_name other_rectangle
    if {$other_name eq $name} {
      continue
    }
    lassign $other_rectangle ox0 oy0 ox1 oy1
    set seen_before [expr {[lsearch -index 0 $partitions $other_name] >= 0 && [string compare $other_name $name] < 0}]
    if {min($x1, $ox1) > max($x0, $ox0) && min($y1, $oy1) > max($y0, $oy0) && !$seen_before} {
      puts "FAIL  $name overlaps $other_name"
      incr failures
    }
  }
}

# Facing edges
# Each side is turned into one frame, with the partition's edge at "front", the span along the edge from "low" to
# "high", and distances growing away from the partition. Another rectangle faces the side where it lies wholly
# beyond the edge and shares part of the span.
proc side_frame {side rectangle} {
  lassign $rectangle x0 y0 x1 y1
  switch $side {
    east {return [list $x1 $y0 $y1]}
    west {return [list [expr {-$x0}] $y0 $y1]}
    north {return [list $y1 $x0 $x1]}
    south {return [list [expr {-$y0}] $x0 $x1]}
  }
}

proc far_frame {side rectangle} {
  lassign $rectangle x0 y0 x1 y1
  switch $side {
    east {return [list $x0 $y0 $y1]}
    west {return [list [expr {-$x1}] $y0 $y1]}
    north {return [list $y0 $x0 $x1]}
    south {return [list [expr {-$y1}] $x0 $x1]}
  }
}

set channels [dict create]
foreach entry $partitions {
  lassign $entry name rectangle
  lassign $rectangle x0 y0 x1 y1
  foreach side {west east south north} {
    lassign [side_frame $side $rectangle] front low high
    if {$side in {west east}} {
      set slot_depth [expr {$x1 - $x0}]
    } else {
      set slot_depth [expr {$y1 - $y0}]
    }
    set facing {}
    set cuts [list $low $high]
    foreach other $obstacles {
      lassign $other other_name other_rectangle
      if {$other_name eq $name} {
        continue
      }
      lassign [far_frame $side $other_rectangle] near other_low other_high
      if {$near < $front || $other_high <= $low || $other_low >= $high} {
        continue
      }
      lappend facing [list $other_name $near $other_low $other_high]
      lappend cuts [expr {max($low, $other_low)}] [expr {min($high, $other_high)}]
    }
    set die_front [lindex [side_frame $side $die] 0]
    set cuts [lsort -integer -unique $cuts]

    # Nearest facing edge over each piece of the span
    for {set piece 0} {$piece < [llength $cuts] - 1} {incr piece} {
      set from [lindex $cuts $piece]
      set to [lindex $cuts [expr {$piece + 1}]]
      set nearest "die edge"
      set width [expr {$die_front - $front}]
      foreach candidate $facing {
        lassign $candidate other_name near other_low other_high
        if {$other_low <= $from && $other_high >= $to && $near - $front < $width} {
          set nearest $other_name
          set width [expr {$near - $front}]
        }
      }
      set key [list $name $side $nearest]
      set length [expr {$to - $from}]
      if {[dict exists $channels $key]} {
        set length [expr {$length + [lindex [dict get $channels $key] 1]}]
      }
      dict set channels $key [list $width $length $slot_depth]
    }
  }
}

# Verdicts
# A channel between two partitions is seen from both of them and is listed once.
set partition_names {}
foreach entry $partitions {
  lappend partition_names [lindex $entry 0]
}
set listed [dict create]
set channel_count 0
dict for {key figures} $channels {
  lassign $key name side nearest
  lassign $figures width length slot_depth
  if {$nearest in $partition_names} {
    set pair [lsort [list $name $nearest]]
    if {[dict exists $listed $pair]} {
      continue
    }
    dict set listed $pair 1
  }
  set text [format "%-32s %-5s to %-32s %8s um wide over %8s um" $name $side $nearest [um $width] [um $length]]
  if {$width == 0} {
    puts "abut  $text"
  } elseif {$width >= $slot_depth} {
    puts "slot  $text"
  } elseif {$width > round($limit * $dbu)} {
    puts "FAIL  $text"
    incr failures
    incr channel_count
  } else {
    puts "pass  $text"
    incr channel_count
  }
}

if {$failures} {
  puts "CHANNEL CHECK FAIL: $failures faults, channels at most $limit um"
  exit 1
}
puts "CHANNEL CHECK PASS: $channel_count channels, each at most $limit um"
