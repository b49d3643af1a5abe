# Repair after routing: clock pins over the clock slew limit
# Sign-off holds the slew at every register's and memory's clock pin to
# 60 ps at TT. In run r29 one bank register's clock pin,
# g_bank[15].u_slice.g_back[1].data_q[35], read 61.8 ps at TT and 66.5 ps
# at SS on sign-off's extraction: its leaf's driver, a BUFx12 beside the
# leaf's other seven registers, reached it and the tree builder's dummy
# load clkload895 44 um away over a 39 um M2 run along the core's lower
# edge (1.16 kohm of the net's 2.3 kohm to that end). The next clock pins
# read 51.1 ps at SS and 45.3 ps at TT, and on the 14 clock pins over 40 ps
# at TT the slow corner read 1.06 to 1.14 times the typical.
#
# A leaf whose loads' slew at the slow corner, on the routed block's
# extraction, is over PKTZ_ECO_CLOCK_SLEW ps at a clock pin gets a buffer of
# PKTZ_ECO_CLOCK_SLEW_BUFFER in the middle of its loads over that limit,
# which then drives them over short wires; the long wire ends at that
# buffer's input, whose slew sign-off does not bound (its library limit is
# 320 ps). The buffer's delay comes on those registers' clock, which the
# repair's timing steps after this one see on the estimate.

# Worst slew at a pin over both edges and the corners loaded, in ps (the
# slow corner's)
proc eco_clock_pin_slew { pin } {
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if { $value ne "" && $value > $slew } {
      set slew $value
    }
  }
  return $slew
}

# A db pin's name as the timer finds it
proc eco_iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Leaves with a clock pin over the limit: a list of {net-name load-pins}
# where load-pins are the leaf's loads over the limit
proc eco_clock_slew_splits { } {
  # Slews are read after a full timing update, as the arrivals are.
  sta::worst_slack_cmd max
  set limit $::env(PKTZ_ECO_CLOCK_SLEW)
  set block [ord::get_db_block]
  set nets [dict create]
  set checked 0
  foreach pin [all_registers -clock_pins] {
    incr checked
    set slew [eco_clock_pin_slew $pin]
    if { $slew <= $limit } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      error "ECO: clock pin [get_full_name $pin] at [format %.1f $slew] ps has no cell driver"
    }
    if { [llength $::env(PKTZ_ECO_CLOCK_SLEW_BUFFER)] != 1
         || [llength [get_lib_cells -quiet */$::env(PKTZ_ECO_CLOCK_SLEW_BUFFER)]] == 0 } {
      error "ECO: no library cell $::env(PKTZ_ECO_CLOCK_SLEW_BUFFER) for the clock slew buffer"
    }
    puts [format "ECO: clock pin %s at %.1f ps at SS, limit %.1f: leaf %s driven by %s" \
      [get_full_name $pin] $slew $limit [$net getName] [[$driver getInst] getName]]
    dict set nets [$net getName] 1
  }
  set splits {}
  foreach net_name [dict keys $nets] {
    set net [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set name [eco_iterm_name $iterm]
      if { [eco_clock_pin_slew [get_pins $name]] > $limit } {
        lappend loads $name
      }
    }
    lappend splits [list $net_name $loads]
  }
  puts "ECO: $checked clock pins checked, [llength $splits] leaves to split"
  return $splits
}

# Put a buffer in the middle of each leaf's loads over the limit
proc eco_clock_slew_apply { splits } {
  set block [ord::get_db_block]
  set index 0
  foreach split $splits {
    lassign $split net_name loads
    set xs 0
    set ys 0
    foreach load $loads {
      set inst [$block findInst [string range $load 0 [expr { [string last "/" $load] - 1 }]]]
      lassign [$inst getLocation] x y
      incr xs $x
      incr ys $y
    }
    set count [llength $loads]
    # A second pass of the repair finds the first pass's buffers.
    while { [$block findInst "eco_clock_slew_${index}"] ne "NULL" } {
      incr index
    }
    set name "eco_clock_slew_${index}"
    set x [$block dbuToMicrons [expr { $xs / $count }]]
    set y [$block dbuToMicrons [expr { $ys / $count }]]
    # Each load is found on its own: get_pins given the list of escaped
    # names found only the first in a trial on run r28's routed block.
    set pins {}
    foreach load $loads {
      lappend pins {*}[get_pins $load]
    }
    if { [llength $pins] != $count } {
      error "ECO: found [llength $pins] of the $count loads of $net_name over the clock slew limit"
    }
    insert_buffer -buffer_cell [lindex [get_lib_cells */$::env(PKTZ_ECO_CLOCK_SLEW_BUFFER)] 0] \
      -load_pins $pins -location [list $x $y] \
      -buffer_name $name -net_name "eco_clock_slew_net_${index}"
    # The resizer may give the buffer and its net other names than the ones
    # asked for: the buffer is the one that now drives the first load, and
    # every other load must be on its net.
    set iterms {}
    foreach load $loads {
      set slash [string last "/" $load]
      lappend iterms [[$block findInst [string range $load 0 [expr { $slash - 1 }]]] \
        findITerm [string range $load [expr { $slash + 1 }] end]]
    }
    set new_net [[lindex $iterms 0] getNet]
    set output [$new_net getFirstOutput]
    if { [$new_net getName] eq $net_name || $output eq "NULL"
         || [[[$output getInst] getMaster] getName] ne $::env(PKTZ_ECO_CLOCK_SLEW_BUFFER) } {
      error "ECO: no buffer went in front of the loads of $net_name over the clock slew limit"
    }
    foreach iterm $iterms load $loads {
      if { [[$iterm getNet] getName] ne [$new_net getName] } {
        error "ECO: load $load of $net_name is not on the clock slew buffer's net"
      }
    }
    $new_net setSigType CLOCK
    puts [format "ECO: leaf %s: buffer %s at (%.2f, %.2f) um drives its %d loads over the limit: %s" \
      $net_name [[$output getInst] getName] $x $y $count [join $loads " "]]
    incr index
  }
}

# Report the clock pins that the split leaves drive, after the buffers
# went in
proc eco_clock_slew_report { title splits } {
  sta::worst_slack_cmd max
  foreach split $splits {
    lassign $split net_name loads
    foreach load $loads {
      puts [format "ECO: %s: %s at %.1f ps at SS" $title $load \
        [eco_clock_pin_slew [get_pins $load]]]
    }
  }
}
