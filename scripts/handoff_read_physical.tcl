# Physical netlist read-back

source [file join [file dirname [info script]] handoff_pins.tcl]

# Read the kit's cells and the netlist
# Only the cells' LEF is needed here, so their missing Liberty (2011) is
# expected.
suppress_message ORD 2011
foreach lef [list $::env(HANDOFF_TECH_LEF) {*}$::env(HANDOFF_CELL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_BLOCK)
puts "physical: [llength [[ord::get_db_block] getInsts]] instances"

# Compare the ports, supplies included, with the LEF's pins
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
compare_pins physical $ports [read_lef_pins $::env(HANDOFF_CHECK_DIR)/lef_pins.txt] 1
puts "physical: passed"
