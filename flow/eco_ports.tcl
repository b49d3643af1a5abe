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
# block's extraction, is off its clock's mean by more than
# PKTZ_ECO_PORT_SKEW_PCT of the clock's period moves to the clock net of the
# same tree whose registers' mean arrival lies nearest the clock's mean:
# a net below the same clock gate (or the same clock port) through the same
# number of inverters, driven by a buffer within PKTZ_ECO_PORT_SKEW_REACH um
# of the register, and only if that net's registers lie within the bound. A
# buffer left driving nothing is removed. The moved pins' nets are routed
# again with the rest of the stage's changes.

# Net at the top of a clock net's branch: the clock gate's output or the
# port's net, with the number of inverters on the way; empty off the tree
proc eco_clock_branch { net } {
  set inverted 0
  for { set depth 0 } { $depth < 40 } { incr depth } {
    if { [llength [$net getBTerms]] > 0 } {
      return [list [$net getName] $inverted]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      return [list [$net getName] $inverted]
    }
    if { [regexp {^(INV|CKINV)} $master] } {
      set inverted [expr { !$inverted }]
    } elseif { ![regexp {^(BUF|HB)} $master] } {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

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

# Mean arrival at the slow corner of the registers on a clock net, in ps
proc eco_net_arrival { net } {
  set times {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [pktz_is_flop [$inst getMaster]] && [[$iterm getMTerm] getName] eq "CLK" } {
      set time [pktz_clock_arrival "[$inst getName]/CLK" slow]
      if { $time ne "" } {
        lappend times $time
      }
    }
  }
  if { [llength $times] == 0 } {
    return ""
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

# Choose the moves, on the block as routed: a list of {register net}
proc eco_port_skew_moves { } {
  set block [ord::get_db_block]
  set registers [eco_port_registers]
  set reach [$block micronsToDbu $::env(PKTZ_ECO_PORT_SKEW_REACH)]
  # Clock nets by branch, each with its driver's place
  set branches [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set branch [eco_clock_branch $net]
    if { $branch ne "" } {
      dict lappend branches $branch [list $net {*}[[$driver getInst] getLocation]]
    }
  }
  set moves {}
  set checked 0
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
      if { abs($time - $mean) <= $bound } {
        continue
      }
      set iterm [$inst findITerm CLK]
      set net [$iterm getNet]
      set branch [eco_clock_branch $net]
      lassign [$inst getLocation] x y
      set best ""
      set best_off 0
      if { $branch ne "" && [dict exists $branches $branch] } {
        foreach entry [dict get $branches $branch] {
          lassign $entry other dx dy
          if { $other eq $net || abs($dx - $x) + abs($dy - $y) > $reach } {
            continue
          }
          set arrival [eco_net_arrival $other]
          if { $arrival eq "" } {
            continue
          }
          set off [expr { abs($arrival - $mean) }]
          if { $off <= $bound && ($best eq "" || $off < $best_off) } {
            set best $other
            set best_off $off
          }
        }
      }
      if { $best eq "" } {
        puts [format "ECO: port register %s at %.1f ps, %+.1f ps off the mean of %s, bound %.1f: no clock net\
          of its branch within reach, left" $pin $time [expr { $time - $mean }] $name $bound]
        continue
      }
      puts [format "ECO: port register %s at %.1f ps, %+.1f ps off the mean of %s, bound %.1f:\
        from %s to %s (its registers at %+.1f ps)" $pin $time [expr { $time - $mean }] $name $bound \
        [$net getName] [$best getName] [expr { [eco_net_arrival $best] - $mean }]]
      lappend moves [list $pin $best]
    }
  }
  puts "ECO: [llength $moves] of $checked port registers to move"
  return $moves
}

# Apply the moves, and remove each buffer left driving nothing
proc eco_port_skew_apply { moves } {
  set block [ord::get_db_block]
  foreach move $moves {
    lassign $move pin net
    set inst [$block findInst [string range $pin 0 end-4]]
    set iterm [$inst findITerm CLK]
    set old [$iterm getNet]
    # The timer's edit commands keep the parasitics of the edited nets in
    # step; odb's own edits left them stale (EST-0104 in repair_design).
    set sta_pin [get_pins $pin]
    if { ![disconnect_pin [get_nets -of_objects $sta_pin] $sta_pin]
         || ![connect_pin [get_nets [$net getName]] $sta_pin] } {
      error "ECO: port register pin $pin could not be moved to [$net getName]"
    }
    if { [$iterm getNet] ne $net } {
      error "ECO: port register pin $pin is on [[$iterm getNet] getName], not on [$net getName]"
    }
    if { [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 } {
      set driver [[$old getFirstOutput] getInst]
      set name [$driver getName]
      set old_name [$old getName]
      delete_instance [get_cells $name]
      delete_net [get_nets $old_name]
      puts "ECO: clock buffer $name drives nothing now, removed with net $old_name"
    }
  }
}
