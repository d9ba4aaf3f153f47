# Search partition floorplan

source flow/common/libraries.tcl

# Kit and SRAM abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $::env(FLOW_VT) {
  set tag [string map {VT ""} $flavour]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_64x256.lef

read_verilog build/search_partition/synth.v
link_design search_partition
source flow/common/cells.tcl
read_sdc constraints/search_partition.func.sdc

# Outline
source flow/search_partition/outline.tcl
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Window SRAMs: four columns at the west end, one bank a column, buffer A
# below buffer B. Mirrored (MY) so that the pins, which the macro has on its
# west edge, face east into the column's routing channel. The macros snap to
# the M4 tracks, so the north ones start a track lower to stay in the core.
set channel 8.0
set window_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend window_srams $inst
  }
}
if {[llength $window_srams] != 8} {
  error "expected 8 window SRAMs, found [llength $window_srams]"
}
foreach inst $window_srams {
  set name [$inst getName]
  set plain [string map {\\ ""} $name]
  if {![regexp {g_buffer\[(\d)\]\.g_bank\[(\d)\]} $plain -> buffer bank]} {
    error "cannot tell bank and buffer of $name"
  }
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($microns)}]
  set height [expr {[$master getHeight] / double($microns)}]
  set x [expr {$core_left + $bank * ($width + $channel)}]
  if {$buffer == 0} {
    set y $core_bottom
  } else {
    set y [expr {$core_top - $height - 0.048}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation MY
}
set window_east [expr {$core_left + 4 * ($width + $channel)}]

# Source SRAM against the north edge, east of the aligner, with the SAD array
# expected below it. Its pins face west, towards the aligner and the array.
set aligner_band 24.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set master [$inst getMaster]
    set height [expr {[$master getHeight] / double($microns)}]
    set x [expr {$window_east + $aligner_band}]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $height - 0.048}]] -orientation R0
  }
}

# Keep the channels beside the window SRAMs free of logic, so their pins can
# be reached. Buffers inserted later may still go there.
foreach inst $window_srams {
  set box [$inst getBBox]
  set x1 [expr {[$box xMax] / double($microns)}]
  set x2 [expr {$x1 + $channel}]
  if {$x2 < $window_east - 1.0} {
    create_blockage -region [list $x1 [expr {[$box yMin] / double($microns)}] $x2 [expr {[$box yMax] / double($microns)}]] -soft
  }
}

# Ports on the east edge on M4, grouped by interface from south to north
proc east_band {from to} {
  global core_bottom core_height
  set y1 [expr {$core_bottom + $from * $core_height}]
  set y2 [expr {$core_bottom + $to * $core_height}]
  return "right:$y1-$y2"
}
proc port_names {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}
set_io_pin_constraint -region [east_band 0.04 0.24] -group -order -pin_names [port_names res_valid res_ready res_data*]
set_io_pin_constraint -region [east_band 0.24 0.30] -group -order -pin_names [port_names scan_en scan_in* scan_out*]
set_io_pin_constraint -region [east_band 0.30 0.34] -group -order -pin_names {rst_n clk test_mode}
set_io_pin_constraint -region [east_band 0.34 0.78] -group -order -pin_names [port_names fill_valid fill_desc fill_free fill_addr* fill_data*]
set_io_pin_constraint -region [east_band 0.78 0.96] -group -order -pin_names [port_names src_valid src_ready src_data*]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 3 -min_distance_in_tracks

# Rows around the macros, and taps
set tap_cell TAPCELL_ASAP7_75t_[string map {VT ""} [lindex $::env(FLOW_VT) 0]]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2

report_design_area
write_db build/search_partition/floorplan.odb
