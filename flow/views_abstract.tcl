# Abstract, netlists and pin table

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
set block $::env(HANDOFF_BLOCK)
set views $::env(HANDOFF_DIR)

# Write the abstract and both netlists
# The physical netlist holds every cell, fill and taps included, with its
# supply pins.
write_abstract_lef -bloat_occupied_layers $views/$block.lef
write_verilog -remove_cells [find_physical_only_masters] $views/$block.v
write_verilog -include_pwr_gnd $views/${block}_physical.v
puts "Views: wrote $block.lef, $block.v and ${block}_physical.v"

# List every pin shape against the outline's lower left corner
# A shape on one edge takes that side. Supply straps, which lie inside
# the outline or cross it, are listed as area pins.
set design [ord::get_db_block]
set die [$design getDieArea]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set table [open $views/${block}_pins.csv w]
puts $table "pin,direction,use,side,layer,x,y,width,height"
foreach name [lsort -dictionary [lmap bterm [$design getBTerms] {$bterm getName}]] {
  set bterm [$design findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set sides {}
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
      set side [expr {[llength $sides] == 1 ? [lindex $sides 0] : "area"}]
      puts $table [format "%s,%s,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" $name \
        [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]] $side \
        [[$box getTechLayer] getName] \
        [expr {double([$box xMin] - [$die xMin]) / $micron}] [expr {double([$box yMin] - [$die yMin]) / $micron}] \
        [expr {double([$box getDX]) / $micron}] [expr {double([$box getDY]) / $micron}]]
    }
  }
}
close $table
puts "Views: wrote ${block}_pins.csv"
