# Cell restrictions and wire RC, once a design is loaded

# Same restrictions as in synthesis
foreach pattern $::env(FLOW_DONT_USE) {
  set cells [get_lib_cells -quiet $pattern]
  if {[llength $cells]} {
    set_dont_use $cells
  }
}

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
