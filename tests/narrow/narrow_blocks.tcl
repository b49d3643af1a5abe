# Outline check block

set root [file normalize [file join [file dirname [info script]] .. ..]]
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the flow settings, the outline's own file last
set paths [list [file join $root flow config.mk]]
set own [file normalize $::env(PKTZ_CONFIG)]
if {$own ni $paths} { lappend paths $own }
set settings [dict create]
foreach path $paths {
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
}
set ::env(PKTZ_FLOW) [file join $root flow]
foreach name {MACRO_ROW_X MACRO_PIN_CHANNEL EAST_STRIP_PCT FBUS_PIN_X FBUS_PIN_PITCH RING_PIN_X RING_PIN_END SCAN_PIN_END} {
  set ::env($name) [dict get $settings $name]
}
puts "Block: outline [dict get $settings DIE_AREA] from [file tail $::env(PKTZ_CONFIG)]"

# Load the kit's views and the block's ports and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_verilog [file join $root tests cases narrow_blocks.v]
link_design pktz

# Build the outline, then place the macros and pins with the flow's scripts
initialize_floorplan -die_area [dict get $settings DIE_AREA] -core_area [dict get $settings CORE_AREA] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
suppress_message PPL 70
source $::env(PKTZ_FLOW)/macros.tcl
source $::env(PKTZ_FLOW)/pins.tcl

write_db $::env(PKTZ_TEST_ODB)
puts "Block: written to $::env(PKTZ_TEST_ODB)"
