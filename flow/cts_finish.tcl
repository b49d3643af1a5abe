# After clock tree synthesis

source $::env(PKTZ_FLOW)/util.tcl
source $::env(PKTZ_FLOW)/clock_util.tcl
source $::env(PKTZ_FLOW)/scan_reorder.tcl

set block [ord::get_db_block]

# Find the leaf buffers of the ungated register trees
set leaves {}
foreach inst [$block getInsts] {
  if {![pktz_is_flop [$inst getMaster]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[info exists seen($net)]} continue
  set seen($net) 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![pktz_is_buffer [[$driver getInst] getMaster]]} continue
  lassign [pktz_clock_source $net] port gates
  if {$port eq "" || $gates} continue
  lappend leaves [list $port [$driver getInst] $net]
}
puts "Clock tree: [llength $leaves] ungated leaf buffers"

# Hang each SRAM on a copy of its nearest leaf buffer
# The nearest leaf buffer is about 50 um from the macro's clock pin, and that
# wire clocked the macro up to 130 ps after its registers at the fast corner.
# A copy of the buffer, placed at the pin and fed one level above the leaf's
# own input, clocks the macro level with its registers instead.
set index 0
set sram_copies {}
foreach entry $::pktz_sram_clocks {
  lassign $entry name port
  set clock [[$block findInst $name] findITerm clk]
  set pin [$clock getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_port buffer net
    if {$leaf_port ne $port} continue
    set box [$buffer getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best leaf_port buffer net
  set parent [[pktz_clock_input $buffer] getNet]
  set above [$parent getFirstOutput]
  if {$above ne "NULL" && [pktz_is_buffer [[$above getInst] getMaster]]} {
    set parent [[pktz_clock_input [$above getInst]] getNet]
  }
  set copy [odb::dbInst_create $block [$buffer getMaster] "clkbuf_sram_$index"]
  set sram_net [odb::dbNet_create $block "clknet_sram_$index"]
  $sram_net setSigType CLOCK
  [pktz_clock_input $copy] connect $parent
  [$copy findITerm Y] connect $sram_net
  $clock connect $sram_net

  # Put the copy beside the pin, on the channel side
  set macro_box [[$block findInst $name] getBBox]
  set offset [pktz_dbu 1.0]
  if {$x <= [$macro_box xMin]} {
    set place_x [expr {$x - $offset - [[$copy getMaster] getWidth]}]
  } else {
    set place_x [expr {$x + $offset}]
  }
  $copy setLocation $place_x $y
  $copy setPlacementStatus PLACED
  lappend sram_copies [list $name $copy]
  puts [format "Clock tree: %s on a copy of %s, which is %.1f um away" $name [$buffer getName] [pktz_um $best_distance]]
  incr index
}
global_connect

# Time the ports against the built tree
set ::clock_tree_built 1
source $::env(PKTZ_FLOW_SDC)
estimate_parasitics -placement
pktz_clock_summary

# Balance each clock gate with the ungated registers
# The tree builder pads gated branches in whole buffer delays, which left the
# bank slices' gated registers up to 85 ps ahead of the ungated ones. A gate
# whose registers are more than 12 ps early gets a BUFx4 on its clock input,
# one per pass.
set free {}
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [pktz_clock_source [$clock getNet]] ne {core_clk 0}} continue
  if {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } elseif {[pktz_is_flop $master]} {
    lappend free "[$inst getName]/CLK"
  }
}
sta::worst_slack_cmd max
set target [pktz_mean_arrival $free slow]
set index 0
for {set pass 1} {$pass <= 5} {incr pass} {
  sta::worst_slack_cmd max
  set added 0
  foreach gate $gates {
    set registers [pktz_registers_below [[$gate findITerm GCLK] getNet]]
    set mean [pktz_mean_arrival [lrange $registers 0 15] slow]
    if {$mean eq "" || $mean > $target - 12.0} continue
    set box [$gate getBBox]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins "[$gate getName]/CLK"] \
      -location [list [pktz_um [$box xMin]] [pktz_um [$box yMin]]] \
      -buffer_name clkbuf_gate_$index -net_name clknet_gate_$index
    [[$gate findITerm CLK] getNet] setSigType CLOCK
    incr index
    incr added
  }
  estimate_parasitics -placement
  puts [format "Clock tree: balance pass %d, %d gate buffers, target %.1f ps" $pass $added $target]
  if {!$added} break
}
pktz_clock_summary

# Split the wide clock leaves
# Sign-off holds every register clock pin to a 60 ps edge at the typical
# corner. Run r08 had leaves of the gated bank registers up to 54 um across,
# whose far sinks saw 191 ps.
pktz_split_clock_leaves $::env(PKTZ_CLOCK_LEAF_SLEW) [pktz_dbu $::env(PKTZ_CLOCK_LEAF_SPAN)] \
  [pktz_dbu $::env(PKTZ_CLOCK_LEAF_SPREAD)] clkbuf_leaf_split
global_connect
estimate_parasitics -placement
pktz_clock_summary
report_tns
report_wns
report_worst_slack -min

# Bring the leaf drivers to their registers
pktz_move_leaf_drivers [pktz_dbu $::env(PKTZ_CLOCK_LEAF_REACH)]
estimate_parasitics -placement
pktz_clock_summary

# Clock each SRAM no later than its input registers
# Run r11 missed hold at the fast corner on 14 write data inputs of bank 12,
# whose macro was clocked after the registers that feed it. The macro's
# inputs must hold 50 ps after its clock at every corner, so a macro clocked
# after its earliest input register is fed one level higher in the tree.
# In run r13 two passes left bank 12 late, since the macros raised to its
# parent net loaded that net, and routing made it 15 ps later still. The
# step now runs until every macro leads its earliest input register by the
# set lead at both corners.
proc pktz_sram_report {name copy} {
  set inputs {}
  foreach pin [get_pins -of_objects [sta::find_instance $name]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} { lappend inputs $pin }
  }
  set registers {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[pktz_is_flop [$inst getMaster]]} { lappend registers "[$inst getName]/CLK" }
  }
  if {![llength $registers]} { error "SRAM clock: no input registers found for $name" }
  set result [list [llength $registers]]
  foreach corner {slow fast} {
    set times {}
    foreach pin $registers { lappend times [pktz_clock_arrival $pin $corner] }
    set times [lsort -real $times]
    set macro [pktz_clock_arrival $name/clk $corner]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend result $macro [lindex $times 0] $mean
  }
  return $result
}
set lead $::env(PKTZ_SRAM_CLOCK_LEAD)
for {set pass 0} {$pass <= $::env(PKTZ_SRAM_CLOCK_PASSES)} {incr pass} {
  sta::worst_slack_cmd max
  set raised 0
  foreach entry $sram_copies {
    lassign $entry name copy
    lassign [pktz_sram_report $name $copy] count slow slow_min slow_mean fast fast_min fast_mean
    puts [format "SRAM clock: %-28s pass %d, %3d input registers, slow %6.1f against min %6.1f mean %6.1f, fast %6.1f against min %6.1f mean %6.1f ps" \
      $name $pass $count $slow $slow_min $slow_mean $fast $fast_min $fast_mean]
    if {$pass == $::env(PKTZ_SRAM_CLOCK_PASSES) || ($slow <= $slow_min - $lead && $fast <= $fast_min - $lead)} continue
    set input [pktz_clock_input $copy]
    set above [[$input getNet] getFirstOutput]
    if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} continue
    set parent [[pktz_clock_input [$above getInst]] getNet]
    $input disconnect
    $input connect $parent
    incr raised
  }
  if {!$raised} break
  estimate_parasitics -placement
  puts "SRAM clock: $raised macros fed one level higher"
}

# Order the scan chains along the clock tree
# Neighbours in a chain then share a leaf or its parent, and their scan
# links need no hold buffer (see scan_reorder.tcl). A netlist that brings
# its chains keeps their order, which is part of the frozen netlist.
if {$::env(PKTZ_SCAN_INSERT)} {
  pktz_scan_reorder $block
  estimate_parasitics -placement
  report_worst_slack -min
}

# Pick the port budgets' reference registers again on the finished tree
# The constraints time each port against the register nearest its clock's
# mean arrival, chosen when they are read. Chosen before the gate balance,
# the leaf splits and the SRAM raises, run r14's core clock reference ended
# 49 ps after the register that sign-off chose on the routed block, so the
# repairs left 8 to 13 input ports short of hold by up to 23.5 ps.
source $::env(PKTZ_FLOW_SDC)

# Free the HB delay cells for hold repair
# The platform bars every *xp* cell. With plain buffers alone, hold repair
# added 12,000 of them and still left the SRAM data inputs 45 ps short.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# Repair setup and hold at both corners
# The margins are set here rather than in the flow settings, where the
# floorplan's setup repair would read them too.
set ::env(SETUP_SLACK_MARGIN) $::env(PKTZ_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(PKTZ_HOLD_MARGIN)
repair_timing_helper

# Legalize and connect the new cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
