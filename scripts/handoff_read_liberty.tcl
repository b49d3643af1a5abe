# Timing model read-back

source [file join [file dirname [info script]] handoff_pins.tcl]

# Find the block's cell
read_liberty $::env(HANDOFF_LIB)
set block $::env(HANDOFF_BLOCK)
set cells [get_lib_cells -quiet */$block]
if {[llength $cells] != 1} {
  error "$::env(HANDOFF_LIB) holds [llength $cells] cells named $block"
}
set cell [lindex $cells 0]
puts "liberty: cell [get_full_name $cell]"

# Compare the model's pins with the LEF's
# The model lists the supply ports as inputs, without their use.
set ports {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {![$pin is_bus]} {
    dict set ports [get_name $pin] [get_property $pin direction]
  }
}
compare_pins liberty $ports [read_lef_pins $::env(HANDOFF_CHECK_DIR)/lef_pins.txt] 0

# Count the arcs by role
set roles {}
foreach arc_set [$cell timing_arc_sets] {
  if {[$arc_set to] eq "NULL"} {
    error "an arc of $block has no end pin"
  }
  dict incr roles [$arc_set role]
}
dict for {role count} $roles {
  puts "liberty: $count arcs of role $role"
}
foreach role {setup hold {Reg Clk to Q}} {
  if {![dict exists $roles $role]} {
    error "the model has no arc of role $role"
  }
}
puts "liberty: passed"
