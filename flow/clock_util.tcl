# Clock tree procedures

# Inputs of a clock cell that carry the clock
proc pktz_clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return [$inst findITerm CLK] }
  return [$inst findITerm A]
}

# Clock port and number of clock gates above a clock net, or nothing off the tree
proc pktz_clock_source {net} {
  set gates 0
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] { return [list [$bterm getName] $gates] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      incr gates
    } elseif {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return {}
    }
    set net [[pktz_clock_input $inst] getNet]
  }
  return {}
}

# Clock arrival of a pin at a corner, in ps, midway between early and late
proc pktz_clock_arrival {pin_name corner} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} { return "" }
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  dict for {clock corners} $times {
    if {[dict exists $corners $corner]} { return [expr {[dict get $corners $corner] * 1e12}] }
  }
  return ""
}

# Print the spread of clock arrivals of a group of pins at each corner
proc pktz_clock_group {label pins} {
  foreach corner {slow fast} {
    set values {}
    foreach pin $pins {
      set time [pktz_clock_arrival $pin $corner]
      if {$time ne ""} { lappend values $time }
    }
    if {![llength $values]} {
      puts "Clock: $label, no arrivals at $corner"
      continue
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "Clock: %-18s %6d pins at %s, min %6.1f mean %6.1f max %6.1f ps" \
      $label [llength $values] $corner [lindex $values 0] $mean [lindex $values end]]
  }
}

# Report core clock arrivals by register kind
proc pktz_clock_summary {} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set free {}
  set gated {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      lappend macros "[$inst getName]/clk"
      continue
    }
    if {![regexp {^(SDFH|DFFHQN|DFFHQ)} $name]} continue
    set clock [$inst findITerm CLK]
    lassign [pktz_clock_source [$clock getNet]] port gates
    if {$port ne "core_clk"} continue
    if {$gates == 0} {
      lappend free "[$inst getName]/CLK"
    } else {
      lappend gated "[$inst getName]/CLK"
    }
  }
  pktz_clock_group "ungated registers" $free
  pktz_clock_group "gated registers" $gated
  pktz_clock_group "SRAMs" $macros
}

# Registers below a clock net, through buffers
proc pktz_registers_below {net} {
  set stack [list $net]
  set registers {}
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[pktz_is_buffer $master]} {
        lappend stack [[$inst findITerm Y] getNet]
      } elseif {[pktz_is_flop $master]} {
        lappend registers "[$inst getName]/CLK"
      }
    }
  }
  return $registers
}

# Mean clock arrival of a list of pins at a corner
proc pktz_mean_arrival {pins corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [pktz_clock_arrival $pin $corner]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  if {!$count} { return "" }
  return [expr {$sum / $count}]
}
