# Scan chain order along the built clock tree
#
# The chains are stitched by location before placement, when no clock tree
# exists. In run r10, 10,900 of the 20,400 scan links joined flops on leaf
# buffers of different parents, and with the tree's skew 8,000 of them missed
# the 10 ps hold margin at the fast corner: the repair after the tree put
# 8,671 hold buffers on scan inputs, against none on the 6,200 links between
# flops of one leaf (OpenSTA on run r10's database, placement parasitics).
# After the tree, each chain keeps its flops, its scan ports and its length,
# and its flops are ordered as a depth-first walk of the clock tree visits
# them, so that neighbours in a chain share a leaf or a parent.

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
  # A leaf's flops in 5.4 um strips, alternating direction
  set strip [pktz_dbu 5.4]
  set walk {}
  foreach entry $flops {
    lassign $entry x y inst
    set band [expr {$y / $strip}]
    lappend walk [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $walk]] {
    lappend order [lindex $entry 2]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $children]] {
    lappend order {*}[pktz_clock_walk [lindex $entry 2]]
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

proc pktz_scan_reorder {block} {
  array unset ::pktz_scan_buffers
  array set ::pktz_scan_buffers {}

  # Position of each flop in the walk of its clock tree
  set position 0
  foreach port {core_clk fab_clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "Scan reorder: no clock port $port" }
    foreach inst [pktz_clock_walk [$bterm getNet]] {
      set rank([$inst getName]) [incr position]
    }
  }

  # Trace the chains as stitched
  set chains [llength [pktz_ports $block scan_in]]
  set before 0
  set after 0
  set total 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set head [pktz_scan_head_net $block $chain]
    set flops {}
    set net $head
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
    set tail [pktz_scan_tail_pin $term]

    # Order the chain's flops along the clock tree
    set keyed {}
    foreach inst $flops {
      if {![info exists rank([$inst getName])]} { error "Scan reorder: no clock tree reaches [$inst getName]" }
      lappend keyed [list $rank([$inst getName]) $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $keyed] { lappend ordered [lindex $entry 1] }
    set was [pktz_scan_leaf_changes $flops]
    set now [pktz_scan_leaf_changes $ordered]
    incr before $was
    incr after $now
    incr total [llength $ordered]

    # Stitch again: each scan input, then the tail
    set net $head
    foreach inst $ordered {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $net
    set expect($chain) $ordered
    puts "Scan reorder: chain $chain, [llength $ordered] flops, leaf changes $was -> $now"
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
