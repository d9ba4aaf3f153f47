# Search partition ECO, second session: the threshold swaps that eco.tcl chose,
# put into a fresh copy of the routed database, which keeps the detailed
# router's patches. Each swap is checked to keep the cell's function and drive
# (the master's name up to its flavour).

source flow/common/libraries.tcl
read_db build/search_partition/route.odb

set block [ord::get_db_block]
set db [ord::get_db]
set list [open build/search_partition/eco_swaps.txt]
set count 0
foreach line [split [read $list] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  # The list has the timer's names, the database escapes brackets
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "ECO swap: no instance $name"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO swap: no master $master_name"
  }
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} old_stem
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} new_stem
  if {$old_stem ne $new_stem} {
    error "ECO swap: $name is [[$inst getMaster] getName], not a flavour of $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "ECO swap: $name could not take $master_name"
  }
  incr count
}
close $list
puts "ECO: $count cells swapped in the routed database"
write_db build/search_partition/eco.odb
