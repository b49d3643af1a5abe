# Abstract read-back

# Read the abstract over the kit's technology
read_lef $::env(HANDOFF_TECH_LEF)
read_lef $::env(HANDOFF_LEF)
set block $::env(HANDOFF_BLOCK)
set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} {
  error "the LEF has no macro $block"
}
if {[$master getType] ne "BLOCK"} {
  error "macro $block is of class [$master getType], not BLOCK"
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $micron}]
set height [expr {double([$master getHeight]) / $micron}]
puts "lef: macro $block, $width x $height um, [llength [$master getMTerms]] pins"

# Hold each pin to its layers
# Signal pins lie on the signal layers, supply pins on the supply layers.
set misses 0
set shapes {}
set uses {}
set list [open $::env(HANDOFF_CHECK_DIR)/lef_pins.txt w]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use [string tolower [$mterm getSigType]]
  set allowed [expr {$use in {power ground} ? $::env(HANDOFF_SUPPLY_LAYERS) : $::env(HANDOFF_SIGNAL_LAYERS)}]
  set count 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $allowed} {
        puts "lef: $name has a shape on $layer, outside $allowed"
        incr misses
      }
      lappend shapes [list $name $layer [$box xMin] [$box yMin] [$box getDX] [$box getDY]]
      incr count
    }
  }
  if {!$count} {
    puts "lef: $name has no shape"
    incr misses
  }
  dict incr uses $use
  puts $list "$name [string tolower [$mterm getIoType]] $use"
}
close $list
puts "lef: pins by use: $uses"
foreach use {power ground} {
  if {![dict exists $uses $use]} {
    puts "lef: no $use pin"
    incr misses
  }
}

# Check the obstructions
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique $obstructed]
puts "lef: obstructions on $obstructed"
foreach layer $::env(HANDOFF_SIGNAL_LAYERS) {
  if {$layer ni $obstructed} {
    puts "lef: no obstruction on $layer"
    incr misses
  }
}

# Compare every pin shape with the pin table
set rows {}
set table [open $::env(HANDOFF_PINS) r]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line ,] name direction use side layer x y dx dy
  lappend rows [list $name $layer {*}[lmap value [list $x $y $dx $dy] {expr {round($value * $micron)}}]]
}
close $table
foreach shape [lsort -unique $shapes] {
  if {$shape ni $rows} {
    puts "lef: pin shape $shape is not in the pin table"
    incr misses
  }
}
foreach row [lsort -unique $rows] {
  if {$row ni $shapes} {
    puts "lef: pin table row $row is missing from the LEF"
    incr misses
  }
}
puts "lef: [llength $shapes] pin shapes against [llength $rows] rows of the pin table"

if {$misses} {
  error "$misses misses in the LEF"
}
puts "lef: passed"
