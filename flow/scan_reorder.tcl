# Scan chain order along the clock tree

# Input pins that a net reaches through buffers (the buffers are noted)
proc pktz_scan_reach {net depth} {
  set reached {}
  if {$depth > 8 || $net eq "NULL"} { return $reached }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend reached [list si $iterm]
    } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
      set ::pktz_scan_buffers([$inst getName]) $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend reached {*}[pktz_scan_reach [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend reached [list port $bterm]
  }
  return $reached
}

# The one scan input or scan output port that a chain net leads to
proc pktz_scan_follow {net} {
  set found {}
  foreach entry [pktz_scan_reach $net 0] {
    lassign $entry kind term
    if {$kind eq "si" || [string match scan_out* [$term getName]]} { lappend found $entry }
  }
  if {[llength $found] != 1} {
    error "Scan reorder: net [$net getName] leads to [llength $found] scan inputs or outputs"
  }
  return [lindex $found 0]
}

# Pin that joins a scan output port to its chain: the highest pin whose
# fanout leads to the port alone
proc pktz_scan_tail_pin {bterm} {
  set pin $bterm
  set net [$bterm getNet]
  while {1} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    set driver [$net getFirstOutput]
    if {$loads != 1 || $driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
  return $pin
}

# Net that a chain starts on, after its scan input's port buffer if any
proc pktz_scan_head_net {block chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} { error "Scan reorder: no port scan_in\[$chain\]" }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [pktz_is_buffer [[$iterm getInst] getMaster]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal]} { return [$out getNet] }
      }
    }
  }
  return $net
}

# Flops in the order of a depth-first walk of the clock trees
# Each step goes to the nearest flop of the leaf, or the nearest branch,
# from the last flop taken.
proc pktz_clock_walk {net} {
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[pktz_is_flop $master]} {
      lappend flops [list $x $y $inst]
    } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend children [list $x $y [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend children [list $x $y [$out getNet]]
        }
      }
    }
  }
  set order {}
  foreach group {flops children} {
    set items [set $group]
    while {[llength $items]} {
      set best 0
      set best_distance -1
      set index 0
      foreach entry $items {
        set distance [expr {abs([lindex $entry 0] - $::pktz_walk_x) + abs([lindex $entry 1] - $::pktz_walk_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $items $best] x y item
      set items [lreplace $items $best $best]
      if {$group eq "flops"} {
        lappend order $item
        set ::pktz_walk_x $x
        set ::pktz_walk_y $y
      } else {
        lappend order {*}[pktz_clock_walk $item]
      }
    }
  }
  return $order
}

# Clock leaf changes along a list of flops
proc pktz_scan_leaf_changes {flops} {
  set changes 0
  set last ""
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    if {$last ne "" && $net ne $last} { incr changes }
    set last $net
  }
  return $changes
}

# Chain ends near the scan ports, on ungated leaves at the mean arrival
# Run r11 put the head of chain 4 on a gated leaf 68 ps after the mean, at the
# end of a long wire from its port, and missed hold and port skew there. Each
# chain's first and last flop are taken out of the walk and chosen among the
# domain's ungated flops that are within the tolerance of the mean arrival at
# both corners, nearest the chain's port first.
proc pktz_scan_ends {block walk chains tolerance} {
  sta::worst_slack_cmd max
  set candidates {}
  foreach corner {slow fast} {
    set sum($corner) 0.0
    set count($corner) 0
  }
  foreach inst $walk {
    set pin "[$inst getName]/CLK"
    foreach corner {slow fast} {
      set time($corner) [pktz_clock_arrival $pin $corner]
      if {$time($corner) eq ""} { error "Scan ends: no clock arrival at $pin" }
      set sum($corner) [expr {$sum($corner) + $time($corner)}]
      incr count($corner)
    }
    lassign [pktz_clock_source [[$inst findITerm CLK] getNet]] port gates
    if {$gates == 0} { lappend candidates [list $inst $time(slow) $time(fast)] }
  }
  foreach corner {slow fast} { set mean($corner) [expr {$sum($corner) / $count($corner)}] }

  # Widen the window until every chain can have two ends
  set pool {}
  for {set window $tolerance} {$window < 200} {set window [expr {$window * 1.5}]} {
    set pool {}
    foreach entry $candidates {
      lassign $entry inst slow fast
      if {abs($slow - $mean(slow)) <= $window && abs($fast - $mean(fast)) <= $window} { lappend pool $inst }
    }
    if {[llength $pool] >= 2 * [llength $chains]} break
  }
  puts [format "Scan ends: mean %.1f ps slow, %.1f ps fast, %d ungated flops within %.1f ps" \
    $mean(slow) $mean(fast) [llength $pool] $window]

  set ends [dict create]
  foreach chain $chains {
    set picked {}
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
      set best -1
      set best_distance 0
      set index 0
      foreach inst $pool {
        set cell [$inst getBBox]
        set distance [expr {abs([$cell xMin] - [$box xMin]) + abs([$cell yMin] - [$box yMin])}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      if {$best < 0} { error "Scan ends: no flop left for $port" }
      set inst [lindex $pool $best]
      set pool [lreplace $pool $best $best]
      lappend picked $inst
      set pin "[$inst getName]/CLK"
      puts [format "Scan ends: %-12s %-60s %6.1f um, %+6.1f ps slow, %+6.1f ps fast" $port [$inst getName] \
        [pktz_um $best_distance] [expr {[pktz_clock_arrival $pin slow] - $mean(slow)}] \
        [expr {[pktz_clock_arrival $pin fast] - $mean(fast)}]]
    }
    dict set ends $chain $picked
  }
  return $ends
}

# Port buffer of a scan output, moved beside the port and fed by the last flop
proc pktz_scan_tail_to_port {block port} {
  set bterm [$block findBTerm $port]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} return
  set buffer [$driver getInst]
  if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} return

  # Take out the old tail's buffers ahead of it
  set input [$buffer findITerm A]
  set removed 0
  while {1} {
    set net [$input getNet]
    set upstream [$net getFirstOutput]
    if {$upstream eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
    set inst [$upstream getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set next [[$inst findITerm A] getNet]
    unset -nocomplain ::pktz_scan_buffers([$inst getName])
    $input disconnect
    $input connect $next
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }

  # Move the buffer to the port
  set core [$block getCoreArea]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set master [$buffer getMaster]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set source [[[$input getNet] getFirstOutput] getInst]
  puts [format "Scan tail: %s fed by %s, %d buffers removed, %.1f um from the port buffer" $port [$source getName] \
    $removed [pktz_um [expr {abs([[$source getBBox] xMin] - $x) + abs([[$source getBBox] yMin] - $y)}]]]
}

# Cut each domain's tree walk into its chains
# Chains stitched by location before the tree joined flops of different
# leaves on most links, and each such link needed a hold buffer. Every
# chain keeps its ports and its length.
proc pktz_scan_reorder {block} {
  array unset ::pktz_scan_buffers
  array set ::pktz_scan_buffers {}

  # Position of each flop in the walk of its clock tree
  set position 0
  foreach port {core_clk fab_clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "Scan reorder: no clock port $port" }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set ::pktz_walk_x [$pin xMin]
    set ::pktz_walk_y [$pin yMin]
    foreach inst [pktz_clock_walk [$bterm getNet]] {
      set rank([$inst getName]) [incr position]
    }
  }

  # Trace the chains as stitched
  set chains [llength [pktz_ports $block scan_in]]
  set domains {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set heads($chain) [pktz_scan_head_net $block $chain]
    set flops {}
    set net $heads($chain)
    while {1} {
      lassign [pktz_scan_follow $net] kind term
      if {$kind eq "port"} break
      set inst [$term getInst]
      if {[info exists seen([$inst getName])]} { error "Scan reorder: chain $chain loops at [$inst getName]" }
      set seen([$inst getName]) 1
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    if {[$term getName] ne "scan_out\[$chain\]"} {
      error "Scan reorder: chain $chain ends on [$term getName]"
    }
    if {![llength $flops]} { error "Scan reorder: chain $chain is empty" }
    set tails($chain) [pktz_scan_tail_pin $term]
    set stitched($chain) $flops
    set domain [pktz_clock_root [[lindex $flops 0] findITerm CLK]]
    foreach inst $flops {
      if {[pktz_clock_root [$inst findITerm CLK]] ne $domain} { error "Scan reorder: chain $chain mixes clock domains" }
    }
    if {$domain ni $domains} { lappend domains $domain }
    lappend domain_chains($domain) $chain
  }

  # Cut each domain's walk into its chains, keeping their lengths
  set before 0
  set after 0
  set total 0
  foreach domain $domains {
    set keyed {}
    foreach chain $domain_chains($domain) {
      foreach inst $stitched($chain) {
        if {![info exists rank([$inst getName])]} { error "Scan reorder: no clock tree reaches [$inst getName]" }
        lappend keyed [list $rank([$inst getName]) $inst]
      }
    }
    set walk {}
    foreach entry [lsort -integer -index 0 $keyed] { lappend walk [lindex $entry 1] }
    set ends [pktz_scan_ends $block $walk $domain_chains($domain) $::env(PKTZ_SCAN_END_WINDOW)]
    set inner {}
    foreach inst $walk {
      set end 0
      dict for {chain pair} $ends { if {$inst in $pair} { set end 1 } }
      if {!$end} { lappend inner $inst }
    }
    set first 0
    foreach chain $domain_chains($domain) {
      set last [expr {$first + [llength $stitched($chain)] - 3}]
      lassign [dict get $ends $chain] head tail
      set expect($chain) [concat [list $head] [lrange $inner $first $last] [list $tail]]
      set first [expr {$last + 1}]
    }
  }

  # Stitch again: each scan input, then the tail
  for {set chain 0} {$chain < $chains} {incr chain} {
    set ordered $expect($chain)
    set was [pktz_scan_leaf_changes $stitched($chain)]
    set now [pktz_scan_leaf_changes $ordered]
    incr before $was
    incr after $now
    incr total [llength $ordered]
    set net $heads($chain)
    foreach inst $ordered {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
    }
    $tails($chain) disconnect
    $tails($chain) connect $net
    puts "Scan reorder: chain $chain, [llength $ordered] flops, leaf changes $was -> $now"
  }

  # Rename the nets that a scan output port has left
  # Where the old last flop's net had other loads, the port itself moves to
  # the new last flop, and the old net keeps the port's name. The written
  # netlist then drives the port twice (run r13, scan_out[3] and [14]).
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port "scan_out\[$chain\]"
    set left [$block findNet $port]
    if {$left ne "NULL" && $left ne [[$block findBTerm $port] getNet]} {
      $left rename "scan_chain_left_$chain"
      puts "Scan reorder: net $port, which its port has left, renamed scan_chain_left_$chain"
    }
  }

  # Move each scan output's buffer to its port
  # The placement repair buffered the chains' tails as first stitched, and
  # those buffers stay where the old last flops were. In run r11 the new last
  # flop of chain 3 drove 104 um of wire north to such a buffer, whose output
  # ran back south to the port. The old tail's buffers are removed and the
  # port's own buffer is moved beside the port, so the repair after global
  # routing buffers the new tail by its own length.
  for {set chain 0} {$chain < $chains} {incr chain} {
    pktz_scan_tail_to_port $block "scan_out\[$chain\]"
  }

  # Remove the chain buffers left without loads
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach name [array names ::pktz_scan_buffers] {
      set inst $::pktz_scan_buffers($name)
      set out ""
      foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set out [$iterm getNet] } }
      set loads 0
      if {$out ne "" && $out ne "NULL"} {
        set loads [llength [$out getBTerms]]
        foreach iterm [$out getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      }
      if {$loads} continue
      odb::dbInst_destroy $inst
      if {$out ne "" && $out ne "NULL" && ![llength [$out getITerms]]} { odb::dbNet_destroy $out }
      unset ::pktz_scan_buffers($name)
      incr removed
      set changed 1
    }
  }

  # Trace again and compare
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [pktz_scan_head_net $block $chain]
    set traced {}
    while {1} {
      lassign [pktz_scan_follow $net] kind term
      if {$kind eq "port"} break
      lappend traced [$term getInst]
      set net [[[$term getInst] findITerm QN] getNet]
      if {[llength $traced] > [llength $expect($chain)]} break
    }
    if {$traced ne $expect($chain) || [$term getName] ne "scan_out\[$chain\]"} {
      error "Scan reorder: chain $chain does not trace as ordered"
    }
  }
  puts "Scan reorder: $total flops in $chains chains, leaf changes $before -> $after, $removed chain buffers removed"
}
