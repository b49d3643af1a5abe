# PKTZ floorplan hook

source $::env(PKTZ_FLOW)/util.tcl

# Replace the flops unless the netlist brings its chains
if {$::env(PKTZ_SCAN_INSERT)} {
  source $::env(PKTZ_FLOW)/scan_replace.tcl
}

source $::env(PKTZ_FLOW)/pins.tcl
