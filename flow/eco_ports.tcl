# Repair after routing: port registers far from their clock's mean arrival
# Sign-off holds the clock arrival of each register at a budgeted port
# within 5% of the clock's period of that clock's mean arrival at the
# block's registers, at every corner (port register skew), since the port
# budgets count from that mean. In the narrow outline's run r27 two output
# registers of m_packet_ missed it at SS: u_output.m_packet_tdata[15],
# which the tree builder hung on a net one level above the leaves of the
# output clock gate's tree (51.8 ps before the mean of 421.7 ps), and
# u_output.m_packet_tdata[175], alone on a copy of its leaf buffer from the
# leaf split (50.9 ps before it). Their neighbours on the leaves of the same
# gate arrive about 26 ps before the mean.
#
# A register at a port whose arrival at the slow corner, on the routed
# block's extraction, is more than PKTZ_ECO_PORT_SKEW_PCT of the clock's
# period before its clock's mean gets a later clock: its leaf, the clock
# net that drives it, is delayed by a buffer of PKTZ_ECO_PORT_SKEW_BUFFER
# put in front of the leaf's driver, and by another while the leaf's
# earliest port register is still outside that bound and the next buffer
# would not take its latest port register past the mean by more than it,
# at most PKTZ_ECO_PORT_SKEW_DELAYS buffers a leaf. Every register on the
# leaf moves with it, and no leaf takes a load it did not have. A register
# late by more than the bound is named and left, since no buffer makes a
# clock earlier.
#
# Until commit 5ccd8c2's run r28 such a register moved to another clock
# net of its branch whose registers lay nearer the mean. In r28 that moved
# 51 output registers of m_packet_tdata onto six leaves and left 7 with no
# leaf in reach; sign-off then found those 7 over the bound at SS (worst
# 55.5 ps against 47.05) and six clock pins of the loaded leaves over the
# 60 ps clock slew at TT (worst 63.3 ps).

# Registers at the budgeted ports, as a dict of register clock pin to its
# db instance
proc eco_port_registers { } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set registers [dict create]
  foreach pattern $::env(PKTZ_ECO_PORT_SKEW_PORTS) {
    foreach port [get_ports -quiet $pattern] {
      if { [get_full_name $port] in $clock_ports } {
        continue
      }
      if { [get_property $port direction] eq "input" } {
        set cells [get_fanout -from $port -endpoints_only -only_cells]
      } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells]
      }
      foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if { [pktz_is_flop [$inst getMaster]] } {
          dict set registers "[$inst getName]/CLK" $inst
        }
      }
    }
  }
  if { [dict size $registers] == 0 } {
    error "ECO: no register found at the ports $::env(PKTZ_ECO_PORT_SKEW_PORTS)"
  }
  return $registers
}

# Port registers on a clock net, as a list of clock pin names
proc eco_leaf_port_pins { net registers } {
  set pins {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]/CLK"
    if { [[$iterm getMTerm] getName] eq "CLK" && [dict exists $registers $pin] } {
      lappend pins $pin
    }
  }
  return $pins
}

# Earliest and latest slow-corner arrival of some clock pins, in ps
proc eco_pins_span { pins } {
  # The arrivals are read from the timer's paths, so bring them up to date
  # after an edit first, as the sign-off's own latency reader does.
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    set time [pktz_clock_arrival $pin slow]
    if { $time ne "" } {
      lappend times $time
    }
  }
  if { [llength $times] == 0 } {
    return {}
  }
  set times [lsort -real $times]
  return [list [lindex $times 0] [lindex $times end]]
}

# Choose the leaves to delay, on the block as routed: a list of
# {leaf-net-name clock-name mean-ps bound-ps}
proc eco_port_skew_moves { } {
  set registers [eco_port_registers]
  set leaves [dict create]
  set checked 0
  set late 0
  foreach clock [sta::all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [expr { [dict get $means slow] * 1e12 }]
    set bound [expr { [get_property $clock period] * $::env(PKTZ_ECO_PORT_SKEW_PCT) / 100.0 }]
    dict for {pin inst} $registers {
      if { ![dict exists $pins [get_pins $pin]] } {
        continue
      }
      incr checked
      set time [pktz_clock_arrival $pin slow]
      if { $time >= $mean - $bound } {
        if { $time > $mean + $bound } {
          incr late
          puts [format "ECO: port register %s at %.1f ps, %+.1f ps off the mean of %s, bound %.1f: late, left" \
            $pin $time [expr { $time - $mean }] $name $bound]
        }
        continue
      }
      set net [[$inst findITerm CLK] getNet]
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
        error "ECO: port register $pin is early, but its clock net [$net getName] has no buffer to delay"
      }
      puts [format "ECO: port register %s at %.1f ps, %+.1f ps off the mean of %s, bound %.1f: leaf %s" \
        $pin $time [expr { $time - $mean }] $name $bound [$net getName]]
      dict set leaves [$net getName] [list $name $mean $bound]
    }
  }
  set moves {}
  dict for {net values} $leaves {
    lappend moves [list $net {*}$values]
  }
  puts "ECO: $checked port registers checked, [llength $moves] leaves to delay, $late late registers left"
  return $moves
}

# Put one buffer in front of the driver of a clock net, next to it
# The resizer's insert_buffer keeps the timer's clock network in step; a
# buffer made with make_instance and connect_pin carried no clock arrival.
proc eco_delay_leaf { net_name index } {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set driver [[$net getFirstOutput] getInst]
  set parent [[$driver findITerm A] getNet]
  # A second pass of the repair finds the first pass's buffers.
  while { [$block findInst "eco_port_delay_${index}"] ne "NULL" } {
    incr index
  }
  set name "eco_port_delay_${index}"
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell [lindex [get_lib_cells */$::env(PKTZ_ECO_PORT_SKEW_BUFFER)] 0] \
    -load_pins [get_pins "[$driver getName]/A"] \
    -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]] \
    -buffer_name $name -net_name "eco_port_delay_net_${index}"
  # The resizer may give the buffer and its net other names than the ones
  # asked for: the buffer is the one that now drives the leaf's driver.
  set net [[$driver findITerm A] getNet]
  set output [$net getFirstOutput]
  if { [$net getName] eq [$parent getName] || $output eq "NULL"
       || [[[$output getInst] getMaster] getName] ne $::env(PKTZ_ECO_PORT_SKEW_BUFFER) } {
    error "ECO: no delay buffer went in front of [$driver getName]"
  }
  $net setSigType CLOCK
  return [[$output getInst] getName]
}

# Apply the delays in steps of one buffer a leaf, timing every leaf again
# after each step with the new nets estimated and the rest read from the
# routed extraction (the timer gives a buffer no delay until its nets have
# parasitics). A leaf takes another buffer while its earliest port register
# is outside the bound and the last step would not take its latest one past
# the mean by more than the bound.
proc eco_port_skew_reestimate { } {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_routed.spef
  }
}

proc eco_port_skew_apply { moves } {
  set registers [eco_port_registers]
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach move $moves {
    lassign $move net_name clock mean bound
    set pins [eco_leaf_port_pins [$block findNet $net_name] $registers]
    dict set leaves $net_name [list $clock $mean $bound $pins 0 0.0 [eco_pins_span $pins]]
  }
  set buffers 0
  for { set step 1 } { $step <= $::env(PKTZ_ECO_PORT_SKEW_DELAYS) } { incr step } {
    set todo {}
    dict for {net_name values} $leaves {
      lassign $values clock mean bound pins added delay span
      if { [lindex $span 0] < $mean - $bound && ($added == 0 || [lindex $span 1] + $delay <= $mean + $bound) } {
        lappend todo $net_name
      }
    }
    if { [llength $todo] == 0 } {
      break
    }
    foreach net_name $todo {
      eco_delay_leaf $net_name $buffers
      incr buffers
    }
    eco_port_skew_reestimate
    foreach net_name $todo {
      lassign [dict get $leaves $net_name] clock mean bound pins added delay span
      set next [eco_pins_span $pins]
      set delay [expr { [lindex $next 0] - [lindex $span 0] }]
      dict set leaves $net_name [list $clock $mean $bound $pins [expr { $added + 1 }] $delay $next]
    }
    puts "ECO: step $step, [llength $todo] leaves delayed by one more buffer"
  }
  dict for {net_name values} $leaves {
    lassign $values clock mean bound pins added delay span
    puts [format "ECO: leaf %s of %s delayed by %d buffers, the last %.1f ps: its %d port registers at\
      %+.1f to %+.1f ps off the mean, bound %.1f" $net_name $clock $added $delay [llength $pins] \
      [expr { [lindex $span 0] - $mean }] [expr { [lindex $span 1] - $mean }] $bound]
  }
  puts "ECO: $buffers delay buffers put in front of [dict size $leaves] leaves"
}

# Report the earliest and latest port register of each clock against its
# mean at the slow corner
proc eco_port_skew_report { title } {
  set registers [eco_port_registers]
  foreach clock [sta::all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [expr { [dict get $means slow] * 1e12 }]
    set clock_pins {}
    dict for {pin inst} $registers {
      if { [dict exists $pins [get_pins $pin]] } {
        lappend clock_pins $pin
      }
    }
    set span [eco_pins_span $clock_pins]
    if { $span eq "" } {
      continue
    }
    puts [format "ECO: %s: port registers of %s at %+.1f to %+.1f ps off its mean of %.1f ps at SS" \
      $title $name [expr { [lindex $span 0] - $mean }] [expr { [lindex $span 1] - $mean }] $mean]
  }
}
