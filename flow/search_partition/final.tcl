# Search partition fill, extraction, netlist and GDS

set ::env(FLOW_CORNERS) {SS FF}
source flow/common/libraries.tcl
read_db build/search_partition/eco.odb
source flow/common/cells.tcl

set block [ord::get_db_block]

# Fill every empty site, in each threshold flavour so that the implant of a
# gap matches its neighbours. Fillers only, since decap cells have M1 shapes
# that could land against the router's wires.
set fillers {}
foreach vt $::env(FLOW_VT) {
  set tag [string map {VT ""} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose

# Every supply pin on its net, fillers too
global_connect
set floating 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "$floating supply pins are on no net"
}

# The port band's M6 blockage was for the partition's router only
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Database and DEF first, as extraction drops the router's patches
write_db build/search_partition/final.odb
write_def build/search_partition/final.def

# Netlist without taps and fillers
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical build/search_partition/final.v

# GDS from the DEF, with the kit's cell layouts merged in. The run-time
# technology file names every LEF by its absolute path, because KLayout
# takes relative ones from the DEF's folder, which lies behind the build
# link. It also leaves out the placement blockages, which would otherwise
# be streamed on a layer of their own. The SRAMs have no layout in the kit
# and stay empty cells.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt $::env(FLOW_VT) {
  set tag [string map {VT ""} $vt]
  lappend lef_files $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  lappend gds_files $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
lappend lef_files $platform/lef/fakeram_256x64.lef $platform/lef/fakeram7_64x256.lef

set template [open $platform/KLayout/asap7.lyt]
set technology [read $template]
close $template
set entries ""
foreach file $lef_files {
  append entries "<lef-files>[file normalize $file]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $entries technology
regsub {<produce-placement-blockages>true} $technology {<produce-placement-blockages>false} technology
set copy [open build/search_partition/final.lyt w]
puts -nonewline $copy $technology
close $copy

set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=search_partition \
  -rd in_def=build/search_partition/final.def \
  -rd in_files=[join $gds_files] \
  -rd seal_file= \
  -rd out_file=build/search_partition/final.gds \
  -rd tech_file=build/search_partition/final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# Parasitics. The kit gives one set of extraction rules for every corner,
# so the slow and fast files hold the same extraction, and there is no
# separate typical file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  write_spef build/search_partition/final.$corner.spef
}

# Timing with the extracted wires, each corner with its own file
foreach corner $corners {
  read_spef -corner $corner build/search_partition/final.$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/search_partition.func.sdc
read_sdc constraints/search_partition.scan.sdc
set_propagated_clock [all_clocks]

report_tns
foreach corner $corners {
  puts "corner $corner"
  puts "setup at $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  puts "hold at $corner"
  report_checks -path_delay min -scenes $corner -format slack_only
  report_clock_skew -setup -scenes $corner
  report_clock_skew -hold -scenes $corner
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -format full_clock_expanded > build/search_partition/final_timing.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -format full_clock_expanded >> build/search_partition/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
