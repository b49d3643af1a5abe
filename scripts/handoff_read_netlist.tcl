# Netlist read-back

source [file join [file dirname [info script]] handoff_pins.tcl]

# Read the kit's libraries and the netlist
# The kit's libraries give some output pins timing groups (1212), which
# says nothing about the hand-off.
suppress_msg 1212
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_BLOCK)
puts "netlist: [llength [get_cells *]] instances"

# Compare the ports with the LEF's pins
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
compare_pins netlist $ports [read_lef_pins $::env(HANDOFF_CHECK_DIR)/lef_pins.txt] 0
puts "netlist: passed"
