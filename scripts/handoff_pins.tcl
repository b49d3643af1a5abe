# Pin lists of the hand-off views

# Read the pin list that the LEF read-back wrote
proc read_lef_pins {path} {
  set pins {}
  set file [open $path r]
  while {[gets $file line] >= 0} {
    lassign $line name direction use
    dict set pins $name [list $direction $use]
  }
  close $file
  if {![dict size $pins]} {
    error "$path lists no pin"
  }
  return $pins
}

# Compare a view's ports with the LEF's pins
# ports is a dict of name to direction. With with_supplies, supply pins
# must be ports of the same direction; without, they may be left out or
# have any direction.
proc compare_pins {view ports lef_pins with_supplies} {
  set misses 0
  dict for {name value} $lef_pins {
    lassign $value direction use
    set supply [expr {$use in {power ground}}]
    if {![dict exists $ports $name]} {
      if {!$supply || $with_supplies} {
        puts "$view: LEF pin $name is not a port of the $view"
        incr misses
      }
    } elseif {(!$supply || $with_supplies) && [dict get $ports $name] ne $direction} {
      puts "$view: $name is [dict get $ports $name] in the $view and $direction in the LEF"
      incr misses
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $lef_pins $name]} {
      puts "$view: port $name of the $view is not a LEF pin"
      incr misses
    }
  }
  puts "$view: [dict size $ports] ports against [dict size $lef_pins] LEF pins, $misses misses"
  if {$misses} {
    error "$misses ports of the $view differ from the LEF's pins"
  }
}
