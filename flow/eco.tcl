# Repair after routing: the repair, legalization and global route

# Pass the routed and filled block on when the ECO is off
# The rounds, checks and final session then do nothing.
# The file 5_4_eco_pass tells the Makefile's rounds that there is nothing
# to route.
set pass_file $::env(RESULTS_DIR)/5_4_eco_pass
file delete -force $pass_file
proc eco_pass_on { reason } {
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  set f [open $::env(RESULTS_DIR)/5_4_eco_pass w]
  puts $f $reason
  close $f
  puts "ECO: $reason, 5_3_fillcell.odb passed on unchanged"
  exit
}
if { !$::env(PKTZ_ECO) } {
  eco_pass_on "off"
}

# Read the router's database and the flow constraints
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_start [clock seconds]
source $::env(PKTZ_FLOW)/eco_lib.tcl

# Report each corner's worst slack and limit violations
proc eco_report { title } {
  puts "ECO: $title"
  foreach corner $::env(CORNERS) {
    puts [format "ECO: %-4s setup %7.2f ps, hold %7.2f ps, hold TNS %8.2f ps" $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner] \
      [sta::total_negative_slack -min -scene $corner]]
    report_check_types -scenes $corner -max_slew -max_capacitance -violators
  }
  puts "ECO: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations"
}

# List a net's pins
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# List the pins over their slew limit at any corner
# Read from report_check_types; a line of another form stops the stage.
proc eco_slew_pins { } {
  set pins {}
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -scenes $corner -max_slew -violators
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if { $line eq "" || [string match "max slew*" $line]
           || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line] } {
        continue
      }
      if { ![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> pin] } {
        error "ECO: unparsed slew report line: $line"
      }
      if { $pin ni $pins } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Size up the driver of each pin still over its slew limit
# repair_design judges a net that it would buffer by placement estimates,
# so a routed net whose extracted wire makes the slew (run r23: a BUFx2
# driving one inverter 92 um away, 328.6 ps against 320 at SS) can pass
# it untouched. The driver takes the smallest cell of its family and Vt
# that clears the pin on the extracted wire; its wires are routed again.
proc eco_size_slew_drivers { } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  foreach pin [eco_slew_pins] {
    set slash [string last "/" $pin]
    set load [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    if { $load eq "NULL" } {
      error "ECO: no instance for slew pin $pin"
    }
    set iterm [$load findITerm [string range $pin [expr { $slash + 1 }] end]]
    set net [$iterm getNet]
    set driver NULL
    foreach it [$net getITerms] {
      if { [$it isOutputSignal] } {
        set driver [$it getInst]
      }
    }
    if { $driver eq "NULL" } {
      puts "ECO: slew pin $pin has no cell driver, left to the repair"
      continue
    }
    set master [$driver getMaster]
    set name [$master getName]
    if { ![regexp {^(.*)x(p?[0-9]+)([a-z]*)_ASAP7_75t_([A-Z]+)$} $name -> family drive kind vt] } {
      puts "ECO: slew pin $pin: driver $name is not sized by family, left"
      continue
    }
    set ports [lsort [lmap m [$master getMTerms] { $m getName }]]
    set candidates {}
    foreach lib [$db getLibs] {
      foreach m [$lib getMasters] {
        set mname [$m getName]
        if { ![regexp {^(.*)x(p?[0-9]+)([a-z]*)_ASAP7_75t_([A-Z]+)$} $mname -> f2 d2 k2 v2]
             || $f2 ne $family || $v2 ne $vt
             || [$m getWidth] < [$master getWidth] || $mname eq $name
             || [lsort [lmap t [$m getMTerms] { $t getName }]] ne $ports } {
          continue
        }
        set banned 0
        foreach pattern $::env(DONT_USE_CELLS) {
          if { [string match $pattern $mname] } {
            set banned 1
          }
        }
        if { !$banned } {
          lappend candidates [list [$m getWidth] $mname $m]
        }
      }
    }
    set fixed 0
    foreach c [lsort -integer -index 0 [lsort -index 1 $candidates]] {
      $driver swapMaster [lindex $c 2]
      if { $pin ni [eco_slew_pins] } {
        puts "ECO: slew pin $pin: driver [$driver getName] $name sized to [lindex $c 1]"
        set fixed 1
        break
      }
    }
    if { !$fixed } {
      $driver swapMaster $master
      puts "ECO: slew pin $pin: no size of driver [$driver getName] $name clears it, left"
    }
  }
}

# Read the routed wires' extraction into each corner
# flow/eco_extract.tcl wrote it in a session of its own, so this block's
# wiring stays as the router wrote it. Nets that the repair changes fall
# back to placement estimates.
estimate_parasitics -placement
set spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
eco_progress "read the routed block's extraction"
eco_report "before repair"

# Choose the clock leaves of port registers early against their clock's mean
# (flow/eco_ports.tcl)
if { [info commands ::clock_arrival::at_vertex] eq "" } { source /opt/signoff/sdc.tcl }
source $::env(PKTZ_FLOW)/util.tcl
source $::env(PKTZ_FLOW)/clock_util.tcl
source $::env(PKTZ_FLOW)/eco_ports.tcl
set port_moves [eco_port_skew_moves]
eco_progress "port registers read"

# Choose the clock leaves with a clock pin over the clock slew limit
# (flow/eco_clock_slew.tcl)
source $::env(PKTZ_FLOW)/eco_clock_slew.tcl
set clock_splits [eco_clock_slew_splits]
eco_progress "clock pin slews read"

# Pass the routed block on when it meets the flow constraints
# The repair's margins would otherwise add cells on paths that pass, and
# every added cell sends nets back to the router. Run r16's extraction read
# here gave the same worst hold at FF as sign-off's (-20.55 against
# -20.5 ps).
set met [expr { [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
                 && [llength $port_moves] == 0 && [llength $clock_splits] == 0 }]
foreach corner $::env(CORNERS) {
  if { [sta::worst_slack -max -scene $corner] < 0 || [sta::worst_slack -min -scene $corner] < 0 } {
    set met 0
  }
}
if { $met } {
  eco_pass_on "no violation, no port register to move and no clock pin over the slew limit on the routed block's extraction"
}

# Take out the fillers
remove_fillers

# Record the cells and connections before repair
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

# Repair slew, capacitance, setup and hold
# The hold repair may use the HB delay cells, as after the clock tree.
global_route -start_incremental
eco_port_skew_apply $port_moves
eco_clock_slew_apply $clock_splits
if { [llength $port_moves] > 0 || [llength $clock_splits] > 0 } {
  # The new buffers leave their nets' parasitics invalid, which
  # repair_design refuses (EST-0104): estimate every net again, then read
  # the routed extraction back, which the edited nets no longer quite match.
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  eco_report "after the port register leaves were delayed and the clock leaves split"
  eco_port_skew_report "delayed leaves, estimated"
  eco_clock_slew_report "split leaves, estimated" $clock_splits
}
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set ::env(SETUP_SLACK_MARGIN) $::env(PKTZ_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(PKTZ_HOLD_MARGIN)
set ::env(SLEW_MARGIN) $::env(PKTZ_ECO_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(PKTZ_GRT_CAP_MARGIN)
repair_design_helper
eco_size_slew_drivers
repair_timing_helper -setup
repair_timing_helper -hold
eco_progress "repaired"

# Legalize the new and resized cells only
set locked {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists cell_before($name)]
       || [lindex $cell_before($name) 0] ne [[$inst getMaster] getName] } {
    lappend moving $name
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: legalizing [llength $moving] cells around [llength $locked] locked ones"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
eco_report "after repair, with the changed nets estimated"
eco_port_skew_report "after repair, estimated"
eco_clock_slew_report "after repair, estimated" $clock_splits

# Count the changed cells
set added 0
set resized 0
set moved 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if { ![info exists cell_before($name)] } {
    incr added
    set changed($name) 1
    continue
  }
  incr kept
  if { [lindex $cell_before($name) 0] ne [lindex $now 0] } {
    incr resized
    set changed($name) 1
  } elseif { $cell_before($name) ne $now } {
    incr moved
    set changed($name) 1
  }
}
set removed [expr { [array size cell_before] - $kept }]
puts "ECO: $added cells added, $resized resized, $moved moved, $removed removed"

# Areas where held wiring would block the router
# A new or changed cell sits where the route stage saw filler, so its pins
# can lie under other nets' M1 to M3 wires; a marker of an earlier round
# marks such a place too. Nets with wiring there on those layers are routed
# again with the changed ones instead of being held.
set release_boxes {}
foreach name [array names changed] {
  set box [[$block findInst $name] getBBox]
  lappend release_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] cell {M1 M2 M3 V1 V2}]
}

# Remove the wires of every net whose pins changed or moved
set reroute {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  set touched [expr { ![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net] }]
  if { !$touched } {
    foreach iterm [$net getITerms] {
      if { [info exists changed([[$iterm getInst] getName])] } {
        set touched 1
        break
      }
    }
  }
  if { $touched } {
    lappend reroute $net
  }
}
foreach net $reroute {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $reroute] nets to route again"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set unguided 0
foreach net $reroute {
  if { [llength [$net getGuides]] == 0 } {
    incr unguided
  }
}
puts "ECO: $unguided of the changed nets have no route guide"
eco_progress "routed globally"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb

# Hand the block and the stage's state to the first round
# The fillers stay out until flow/eco_final.tcl.
file copy -force $::env(RESULTS_DIR)/5_4_eco_grt.odb $::env(RESULTS_DIR)/5_4_eco_work.odb
set eco_state(counts) [list $added $resized $moved $removed]
set pending {}
eco_save_state
eco_progress "done"
