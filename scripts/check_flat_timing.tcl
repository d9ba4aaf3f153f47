# Flat timing of the top with its eight partition instances, one corner and one mode a session. Usage:
#   sta -no_init -exit -threads 4 scripts/check_flat_timing.tcl
# with FLAT_CORNER (SS or FF), FLAT_MODE (func or shift) and FLAT_CHECK (timing, or skew for the core clock skew)
# in the environment. FLAT_ESTIMATE=1 times without the parasitics that are missing, as a trial that never passes.

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set check timing
if {[info exists ::env(FLAT_CHECK)]} {
  set check $::env(FLAT_CHECK)
}
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE) eq "1"}]
if {$check eq "skew"} {
  set title "CLOCK SKEW CHECK"
} else {
  set title "FLAT TIMING CHECK"
}

proc stop {text} {
  global title
  puts "$title FAIL: $text"
  exit 1
}

proc verdict {name ok text} {
  global failures estimate_label
  if {$ok} {
    puts "pass  $name: $text$estimate_label"
  } else {
    puts "FAIL  $name: $text$estimate_label"
    incr failures
  }
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

if {$corner ni {SS FF} || $mode ni {func shift} || $check ni {timing skew}} {
  stop "FLAT_CORNER, FLAT_MODE or FLAT_CHECK is none of SS FF, func shift, timing skew"
}

# Limits
# Every routed net with a load gets parasitics, except one with no wire at all (a driver that abuts its only load).
# More than a few unannotated nets mean a SPEF that is stale or belongs to another netlist.
set skew_limit 100.0
set unannotated_limit 20
set failures 0
set estimate_label ""
if {$estimate} {
  set estimate_label " (estimate)"
}

# Inputs
set top_netlist [setting FLAT_TOP_NETLIST build/armyworm_me/final.v]
set partition_netlist [setting FLAT_PARTITION_NETLIST build/search_partition/final.v]
set top_spef [setting FLAT_TOP_SPEF build/armyworm_me/final.$corner.spef]
set partition_spef [setting FLAT_PARTITION_SPEF build/search_partition/final.$corner.spef]
set reports [setting FLAT_REPORTS build/checks/flat_timing]/$mode.$corner
file mkdir $reports

foreach netlist [list $top_netlist $partition_netlist] {
  if {![file exists $netlist]} {
    stop "no netlist $netlist"
  }
}
set missing_spef {}
foreach spef [list $top_spef $partition_spef] {
  if {![file exists $spef]} {
    if {!$estimate} {
      stop "no parasitics $spef"
    }
    lappend missing_spef $spef
  }
}
puts "mode $mode, corner $corner"
puts "netlists $top_netlist $partition_netlist"
puts "parasitics $top_spef $partition_spef"
if {$estimate} {
  puts "ESTIMATE: a trial run, without the parasitics of [join $missing_spef {, }]"
}

# Cell and SRAM views
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212
foreach flavour {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# Netlists
read_verilog $top_netlist
read_verilog $partition_netlist
if {![link_design armyworm_me]} {
  stop "armyworm_me does not link"
}
set partitions [get_cells -quiet -filter "ref_name == search_partition" *]
if {[llength $partitions] != 8} {
  stop "[llength $partitions] instances of search_partition, 8 expected"
}

# Parasitics, one copy of the partition's for each instance
if {[file exists $partition_spef]} {
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $partition_spef
  }
}
if {[file exists $top_spef]} {
  read_spef $top_spef
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set file [open $reports/annotation.rpt w]
puts $file $annotation
close $file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "report_parasitic_annotation gave no counts (in $reports/annotation.rpt)"
}

# A net that crosses a partition edge has its two parts in two SPEFs, and OpenSTA annotates only the driver's part.
# Such a net is partially annotated by design, and the wire from the partition pin to the port buffer on the far
# side is left out. Any other net with loads outside its parasitics counts as unannotated.
set partition_names {}
foreach partition $partitions {
  lappend partition_names [get_full_name $partition]
}

proc level_of {pin} {
  global partition_names
  foreach name $partition_names {
    if {[string first $name/ [string map {\\ ""} $pin]] == 0} {
      return $name
    }
  }
  return top
}

# A driver whose net has no load has nothing to annotate.
set unannotated_names {}
set crossing [dict create]
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
    set section [expr {$partially eq "" ? "unannotated" : "partial"}]
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> driver]} {
    lappend unannotated_names $driver
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> driver]} {
    dict set crossing $driver 1
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
    if {[level_of $load] eq [level_of $driver]} {
      dict set crossing $driver 0
    }
  }
}
if {[llength $unannotated_names] != $unannotated} {
  stop "read [llength $unannotated_names] of $unannotated unannotated drivers in $reports/annotation.rpt"
}
set unloaded 0
foreach name $unannotated_names {
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    stop "no pin or port $name, named in $reports/annotation.rpt"
  }
  set loads {}
  if {$net ne "" && $net ne "NULL"} {
    set loads [get_pins -quiet -of_objects $net -filter "direction != output"]
    set port [get_ports -quiet [get_full_name $net]]
    if {[llength $port] && [get_property $port direction] ne "input"} {
      lappend loads $port
    }
  }
  if {[llength $loads] == 0} {
    incr unloaded
  }
}
set boundary 0
set within 0
dict for {driver only_across} $crossing {
  if {$only_across} {
    incr boundary
  } else {
    incr within
  }
}
if {$boundary + $within != $partial} {
  stop "read $boundary + $within of $partial partially annotated drivers in $reports/annotation.rpt"
}

# Constraints as signed off
# The SRAMs have a typical view only, so their delays take twice the derate, as inside the partition. The top's
# own SDC leaves this out because it sees the partitions only through their models.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in shift mode every register behind a
# clock gate would be left unclocked. SE is held at 0 instead, and the gate still passes the clock.
if {$mode eq "shift"} {
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
  foreach gate $gates {
    set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
  }
  puts "[llength $gates] clock gates with SE held at 0"
}

# The SDC's sign-off branch holds scan_en and test_mode by case analysis, as in operation.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
read_sdc constraints/armyworm_me.$mode.sdc
read_sdc constraints/armyworm_me.scan.sdc
set_propagated_clock [all_clocks]

# A load set after the parasitics is timed wrongly until they are read again.
if {[file exists $top_spef]} {
  read_spef $top_spef
}

# Annotation
set missing [expr {$unannotated - $unloaded + $within}]
verdict annotation [expr {$missing <= $unannotated_limit}] \
  "$missing drivers with unannotated loads (at most $unannotated_limit), $boundary nets across partition edges,\
  $unloaded drivers without a load"

# Setup and hold
if {$check eq "timing"} {
  foreach {name side} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    if {abs($slack) > 1e6} {
      verdict $name 0 "no constrained path"
      continue
    }
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set count [sta::endpoint_violation_count $side]
    verdict $name [expr {$slack >= 0}] [format "worst %.1f ps, total %.1f ps over %d endpoints" $slack $total $count]
  }
}

# Clock pins
# Every register and SRAM clock pin must see a clock. The skew is the spread of the late arrivals of the rising
# edge of clk over such pins of both levels. The early-late difference of the derates is left to setup and hold.
sta::find_timing 1
set register_pins [all_registers -clock_pins]
set unclocked 0
foreach pin $register_pins {
  if {[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max] eq "NULL"} {
    incr unclocked
  }
}
verdict clocked [expr {$unclocked == 0}] "[llength $register_pins] register and SRAM clock pins, $unclocked without a clock"

set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path ne "NULL"} {
    lappend arrivals [list [sta::time_sta_ui [$path arrival]] [get_full_name $pin]]
  }
}
set arrivals [lsort -real -index 0 $arrivals]

# Core clock skew, by level
set groups [dict create top {}]
foreach name $partition_names {
  dict set groups $name {}
}
foreach entry $arrivals {
  dict lappend groups [level_of [lindex $entry 1]] [lindex $entry 0]
}
puts [format "%-36s %7s %9s %9s %9s" "clk arrivals (ps)" pins earliest latest spread]
dict for {group times} $groups {
  if {[llength $times]} {
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "%-36s %7d %9.1f %9.1f %9.1f" $group [llength $times] $earliest $latest [expr {$latest - $earliest}]]
  } else {
    puts [format "%-36s %7d" $group 0]
  }
}
set file [open $reports/clock_arrivals.rpt w]
foreach entry $arrivals {
  puts $file [format "%9.1f %s" {*}$entry]
}
close $file

if {[llength $arrivals]} {
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set text [format "%.1f ps (at most %.1f), from %.1f ps at %s to %.1f ps at %s" $skew $skew_limit \
    $earliest $earliest_pin $latest $latest_pin]
  if {$check eq "skew"} {
    verdict skew [expr {$skew <= $skew_limit}] $text
  } else {
    puts "note  skew: $text, judged by the skew check"
  }
} elseif {$check eq "skew"} {
  verdict skew 0 "no register or SRAM clock pin on clk"
}

# Worst paths
if {$check eq "timing"} {
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
  foreach {name side} {setup max hold min} {
    sta::redirect_file_begin $reports/$name.rpt
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1
    sta::redirect_file_end
  }
}

if {$estimate} {
  stop "estimate only, [llength $missing_spef] parasitics files missing, $failures items failed"
}
if {$failures} {
  stop "$failures items failed, $mode mode at $corner"
}
puts "$title PASS: $mode mode at $corner"
