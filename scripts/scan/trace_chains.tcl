# Scan chain trace

read_db $::env(PKTZ_ODB)
set block [ord::get_db_block]

# Follow one chain back from its scan output to a scan input port
# Buffers pass the bit on, and every inverter and every scan flop (QN only)
# inverts it.
proc trace_chain {block index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  set inversions 0
  while {1} {
    if {$net eq "NULL"} {
      return [list broken "unconnected pin after [llength $flops] flops" $flops $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] "" [lreverse $flops] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      return [list broken "net [$net getName] has no driver" $flops $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      SDFH* {
        lappend flops [$inst getName]
        incr inversions
        set net [[$inst findITerm SI] getNet]
      }
      BUF* - HB* {
        set net [[$inst findITerm A] getNet]
      }
      INV* - CKINVDC* {
        incr inversions
        set net [[$inst findITerm A] getNet]
      }
      default {
        return [list broken "net [$net getName] driven by $master [$inst getName]" $flops $inversions]
      }
    }
  }
}

proc trace_all {block} {
  set chains {}
  for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
    lappend chains [trace_chain $block $index]
  }
  return $chains
}

set chains [trace_all $block]
puts "scan: traced [llength $chains] chains in [file tail $::env(PKTZ_ODB)]"

# Apply a fault to the netlist copy
# The swap crosses the middle flops of chains 0 and 1, so each scan output
# then carries the other chain's head.
set fault [expr {[info exists ::env(PKTZ_SCAN_FAULT)] ? $::env(PKTZ_SCAN_FAULT) : ""}]
if {$fault eq "swap"} {
  set first_flops [lindex $chains 0 2]
  set second_flops [lindex $chains 1 2]
  set first [$block findInst [lindex $first_flops [expr {[llength $first_flops] / 2}]]]
  set second [$block findInst [lindex $second_flops [expr {[llength $second_flops] / 2}]]]
  set first_si [$first findITerm SI]
  set second_si [$second findITerm SI]
  set first_net [$first_si getNet]
  set second_net [$second_si getNet]
  $first_si disconnect
  $second_si disconnect
  $first_si connect $second_net
  $second_si connect $first_net
  puts "scan: fault swap, SI of [$first getName] and [$second getName] exchanged"
  set chains [trace_all $block]
} elseif {$fault ne ""} {
  error "scan: unknown fault $fault"
}

# Check that every scan flop sits on exactly one chain
set on_chain [dict create]
foreach chain $chains {
  foreach flop [lindex $chain 2] { dict incr on_chain $flop }
}
set off_chain 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $on_chain [$inst getName]]} {
    incr off_chain
    if {$off_chain <= 10} { puts "scan: [$inst getName] is on no chain" }
  } elseif {[dict get $on_chain [$inst getName]] > 1} {
    incr off_chain
    puts "scan: [$inst getName] is on more than one chain"
  }
}
puts "scan: $scan_flops scan flops, [dict size $on_chain] on chains, $off_chain misplaced"

# Write the chain table
set work $::env(PKTZ_SCAN_WORK)
set table [open $work/chains.txt w]
set lengths {}
set inverted {}
set traced {}
set index 0
foreach chain $chains {
  lassign $chain source problem flops inversions
  set length [llength $flops]
  set expected "scan_in\[$index\]"
  if {$source eq "broken"} {
    set status "broken: $problem"
  } elseif {$source ne $expected} {
    set status "reaches $source"
  } else {
    set status traced
  }
  puts $table [format "%2d %5d %d %s" $index $length [expr {$inversions % 2}] $status]
  lappend lengths $length
  lappend inverted [expr {$inversions % 2}]
  lappend traced [expr {$source ne "broken"}]
  incr index
}
puts $table [format "off %d" $off_chain]
close $table

# Write the bench parameters
# Flat vectors list the last chain first, because Icarus takes no array
# parameters.
set header [open $work/chains.svh w]
puts $header "localparam int CHAINS = [llength $chains];"
puts $header "localparam bit \[32*CHAINS-1:0\] LENGTHS = {32'd[join [lreverse $lengths] {, 32'd}]};"
puts $header "localparam bit \[CHAINS-1:0\] INVERTED = {1'b[join [lreverse $inverted] {, 1'b}]};"
puts $header "localparam bit \[CHAINS-1:0\] TRACED = {1'b[join [lreverse $traced] {, 1'b}]};"
close $header

# Drop the physical cells, which have no signal pins
set dropped 0
foreach inst [$block getInsts] {
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} { set signal 1 }
  }
  if {!$signal} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "scan: dropped $dropped physical cells"

write_verilog $work/netlist.v
puts "scan: wrote $work/netlist.v"
