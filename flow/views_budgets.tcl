# Sign-off constraints with plain budgets

# Turn a port delay against a reference pin into plain numbers
# The sign-off constraints count each budget from the clock pin of the
# register nearest the clock's mean arrival, and the timer takes that pin's
# late arrival for -max and its early arrival for -min. Without the pin, a
# delay counts from the clock port, so an input delay grows by that arrival
# and an output delay shrinks by it. A delay for both sides becomes two.
proc plain_delays {sign words} {
  set result {}
  set reference ""
  set position -1
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word eq "-reference_pin"} {
      incr i
      set reference [lindex $words $i]
      continue
    }
    if {$word eq "-clock"} {
      incr i
      lappend result -clock [lindex $words $i]
      continue
    }
    if {$position < 0 && [string is double -strict $word]} {
      set position [llength $result]
    }
    lappend result $word
  }
  if {$reference eq ""} {
    return [list $result]
  }
  if {$position < 0} {
    error "a port delay with a reference pin needs a delay: $words"
  }
  set edge [expr {"-clock_fall" in $result ? "fall" : "rise"}]
  set sides {}
  foreach side {max min} {
    if {"-$side" in $result} {
      lappend sides $side
    }
  }
  set both [expr {![llength $sides]}]
  if {$both} {
    set sides {max min}
  }
  set calls {}
  foreach side $sides {
    set arrival [get_property $reference arrival_${side}_$edge]
    dict set ::reference_arrivals [get_full_name $reference] $side $arrival
    set delay [format %.3f [expr {[lindex $result $position] + $sign * $arrival}]]
    set call [lreplace $result $position $position $delay]
    if {$both} {
      set call [linsert $call 0 -$side]
    }
    lappend calls $call
  }
  return $calls
}

# Replace the global commands, which import the timer's own
rename ::set_input_delay {}
rename ::set_output_delay {}
proc ::set_input_delay {args} {
  foreach call [plain_delays 1 $args] {
    ::sta::set_input_delay {*}$call
  }
}
proc ::set_output_delay {args} {
  foreach call [plain_delays -1 $args] {
    ::sta::set_output_delay {*}$call
  }
}

# Read the sign-off constraints as sign-off does
# Sign-off reads them on the built tree, with every clock propagated, in
# on-chip variation. With drop_drivers, set_driving_cell is ignored for the
# rest of the session.
proc read_signoff_constraints {files {drop_drivers 0}} {
  if {$drop_drivers} {
    rename ::set_driving_cell {}
    proc ::set_driving_cell {args} {}
  }
  set ::clock_tree_built 1
  foreach file $files {
    puts "Budgets: reading $file"
    uplevel #0 [list source $file]
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  if {[info exists ::reference_arrivals]} {
    dict for {pin sides} $::reference_arrivals {
      dict for {side arrival} $sides {
        puts [format "Budgets: %s arrives at %.1f ps (%s)" $pin $arrival $side]
      }
    }
  }
}
