# deliberate test bug: chains 5 and 9, of equal length, swapped at the top's scan_out pins
# Planted by hand in a copy of the tree, then make check-scan-shift-top there: each top simulation takes about
# 34 minutes of Icarus, so the sign-off faults group does not run it.
foreach stage {final route cts groute placed scan} {
  set database build/armyworm_me/$stage.odb
  if {[file exists $database]} {
    break
  }
}
read_db $database
set block [ord::get_db_block]

# Each port net's driver moves to the other port
set nets {}
set drivers {}
foreach name {scan_out[5] scan_out[9]} {
  set net [[$block findBTerm $name] getNet]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend nets $net
      lappend drivers $pin
    }
  }
}
if {[llength $drivers] != 2} {
  error "expected one driver on each of scan_out\[5\] and scan_out\[9\], found [llength $drivers]"
}
foreach pin $drivers {
  $pin disconnect
}
[lindex $drivers 0] connect [lindex $nets 1]
[lindex $drivers 1] connect [lindex $nets 0]

write_db $database
