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

# Centre of an instance pin
proc pktz_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halve a list of {x y item} across its longer side until no group spans more
proc pktz_sink_groups {items span} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] < 2 || $width + $height <= $span} { return [list $items] }
  set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $items] / 2}]
  return [concat [pktz_sink_groups [lrange $items 0 [expr {$half - 1}]] $span] \
                 [pktz_sink_groups [lrange $items $half end] $span]]
}

# Split the clock leaves whose slowest sink is over a slew limit
# The sinks are halved across the longer side of their box until no group
# spans more than the given half perimeter, or halved once if they already
# fit. The group nearest the driver stays on it. Each other group gets a copy
# of the driver, fed from the driver's own inputs and placed among its sinks,
# so every group keeps the same depth of tree. A leaf whose sinks spread over
# more than the given spread is split too, whatever its estimated slew: in
# run r14 a gated leaf of 97 um met the slew limit on the placement estimate,
# was routed through 288 um and reached 328 ps at SS.
proc pktz_split_clock_leaves {limit span spread prefix} {
  set block [ord::get_db_block]
  set worst [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set clock [$inst findITerm clk]
    } elseif {[pktz_is_flop $master] || [string match ICG* [$master getName]]} {
      set clock [$inst findITerm CLK]
    } else {
      continue
    }
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/[[$clock getMTerm] getName]"]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set name [[$clock getNet] getName]
    if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
      dict set worst $name $slew
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $worst [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    set xs {}
    set ys {}
    set flops 0
    set tree 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[pktz_is_flop [$sink getMaster]]} {
        incr flops
      } else {
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} { set tree 1 }
        }
      }
      lassign [pktz_pin_center $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    if {$tree || !$flops || [llength $xs] < 2} continue
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$extent > $spread} { dict set worst [$net getName] 0.0 }
  }
  set index 0
  dict for {name slew} $worst {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    lassign [pktz_pin_center $driver] dx dy
    set items {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend items [concat [pktz_pin_center $iterm] [list $iterm]] }
    }
    if {[llength $items] < 2} continue
    set groups [pktz_sink_groups $items $span]
    if {[llength $groups] < 2} {
      set single [pktz_sink_groups $items 0]
      set half [expr {[llength $single] / 2}]
      set groups [list [concat {*}[lrange $single 0 [expr {$half - 1}]]] \
                       [concat {*}[lrange $single $half end]]]
    }

    # Keep the group nearest the driver
    set best -1
    set best_distance 0
    set centers {}
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set group [lindex $groups $i]
      set cx 0
      set cy 0
      foreach item $group {
        set cx [expr {$cx + [lindex $item 0]}]
        set cy [expr {$cy + [lindex $item 1]}]
      }
      set cx [expr {$cx / [llength $group]}]
      set cy [expr {$cy / [llength $group]}]
      lappend centers [list $cx $cy]
      set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }

    # A copy of the driver for each other group
    for {set i 0} {$i < [llength $groups]} {incr i} {
      if {$i == $best} continue
      set copy [odb::dbInst_create $block [$source getMaster] "${prefix}_$index"]
      set copy_net [odb::dbNet_create $block "${prefix}_net_$index"]
      $copy_net setSigType CLOCK
      foreach iterm [$source getITerms] {
        set input_net [$iterm getNet]
        if {[$iterm isInputSignal] && $input_net ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect $input_net
        }
        if {[$iterm isOutputSignal]} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect $copy_net
        }
      }
      foreach item [lindex $groups $i] { [lindex $item 2] connect $copy_net }
      lassign [lindex $centers $i] cx cy
      $copy setLocation $cx $cy
      $copy setPlacementStatus PLACED
      incr index
    }
    puts [format "Clock tree: leaf %s at %.1f ps, %d sinks in %d groups" \
      $name $slew [llength $items] [llength $groups]]
  }
  puts "Clock tree: [dict size $worst] leaves over $limit ps or spread wide, $index driver copies"
}

# Move each leaf driver to the middle of its registers
# Buffers that the tree builder or the leaf split left far from a small
# group of registers give a long leaf wire, which the router lengthens in
# congestion. In run r14 five such leaves of 3 to 6 registers within 23 um
# had their drivers 47 to 69 um away and reached 70 to 194 ps at TT. On
# run r14's clock tree database the step moves 136 drivers, and the mean
# arrival at the gated registers changes by 1 ps.
proc pktz_move_leaf_drivers {distance} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {![string match BUF* [[$source getMaster] getName]] || [$source getPlacementStatus] ne "PLACED"} continue
    set xs {}
    set ys {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {![pktz_is_flop [$sink getMaster]]} {
        foreach output [$sink getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} { set leaf 0 }
        }
        continue
      }
      lassign [pktz_pin_center $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    if {!$leaf || ![llength $xs]} continue
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [pktz_pin_center $driver] dx dy
    if {abs($cx - $dx) + abs($cy - $dy) <= $distance} continue
    $source setLocation [expr {$cx - [[$source getMaster] getWidth] / 2}] [expr {$cy - [[$source getMaster] getHeight] / 2}]
    incr moved
  }
  puts "Clock tree: $moved leaf drivers moved to their registers"
}
