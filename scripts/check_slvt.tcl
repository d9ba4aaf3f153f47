# SLVT share of one level's standard cells. Usage:
#   openroad -exit -no_init scripts/check_slvt.tcl  (DATABASE in the environment)

set database $::env(DATABASE)
set limit 28.0

read_db $database
set block [ord::get_db_block]

# Standard cells by flavour
# Macros (SRAMs, partitions), taps and spacers (fillers, decaps) carry no logic and are left out of the count.
array set counts {L 0 R 0 SL 0}
set cells 0
set skipped 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    incr skipped
    continue
  }
  incr cells
  set flavour [lindex [split [$master getName] _] end]
  if {[info exists counts($flavour)]} {
    incr counts($flavour)
  } else {
    lappend unknown [$master getName]
  }
}

puts "level [$block getName], $database"
puts "$cells standard cells, $skipped macros, taps and spacers left out"
foreach flavour {L R SL} {
  set share [expr {$cells ? 100.0 * $counts($flavour) / $cells : 0.0}]
  puts [format "  %-3s %7d  %5.1f%%" $flavour $counts($flavour) $share]
}

set unknown [lsort -unique $unknown]
if {[llength $unknown]} {
  puts "FAIL  no flavour in the names of [join $unknown {, }]"
}
set share [expr {$cells ? 100.0 * $counts(SL) / $cells : 0.0}]
if {$cells == 0 || [llength $unknown]} {
  puts "SLVT CHECK FAIL: cells not counted"
  exit 1
}
if {$share > $limit} {
  puts [format "SLVT CHECK FAIL: %.1f%% SLVT, at most %.1f%%" $share $limit]
  exit 1
}
puts [format "SLVT CHECK PASS: %.1f%% SLVT, at most %.1f%%" $share $limit]
