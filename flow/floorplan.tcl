# PKTZ floorplan hook

source $::env(PKTZ_FLOW)/util.tcl
source $::env(PKTZ_FLOW)/scan_replace.tcl
source $::env(PKTZ_FLOW)/pins.tcl
