# Repair after routing

# Pass the routed and filled block on when the ECO is off
if { !$::env(PKTZ_ECO) } {
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  puts "ECO: off, 5_3_fillcell.odb passed on unchanged"
  exit
}

# Read the router's database and the flow constraints
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_start [clock seconds]

# Print the time and peak memory so far
proc eco_progress { message } {
  set status [open /proc/self/status]
  regexp {VmHWM:\s+([0-9]+)} [read $status] -> peak
  close $status
  puts [format "ECO: %s (%.1f min, peak %.1f GB)" $message \
    [expr { ([clock seconds] - $::eco_start) / 60.0 }] [expr { $peak / 1048576.0 }]]
}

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

# Extract the routed wires into each corner
# Nets that the repair changes fall back to placement estimates.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
eco_progress "extracted the routed block"
eco_report "before repair"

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
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set ::env(SETUP_SLACK_MARGIN) $::env(PKTZ_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(PKTZ_HOLD_MARGIN)
set ::env(SLEW_MARGIN) $::env(PKTZ_ECO_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(PKTZ_GRT_CAP_MARGIN)
repair_design_helper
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

# Route in detail, clearing the nets of pins without access
# On a routed block the router can stop with DRT-1231 on a pin whose net the
# repair did not touch. That net loses its wire too, and the router runs again.
proc eco_route { } {
  global arguments block reroute
  for {set attempt 1} {1} {incr attempt} {
    puts "ECO: detailed route, attempt $attempt, [ord::thread_count] threads"
    if { ![catch { tee -variable route_log [list log_cmd detailed_route {*}$arguments] } message] } {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if { ![string match *DRT-1231* $message] || [llength $pins] == 0 || $attempt == 3 } {
      error $message
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if { $iterm eq "NULL" } {
        error "ECO: the router names pin $pin, which the block does not have"
      }
      set net [$iterm getNet]
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        lappend reroute $net
      }
      puts "ECO: no access to $pin, [$net getName] cleared"
    }
  }
}

# Route the changed nets in detail, as the route stage does
# Nets that keep their wires stay as they are in the router's first three
# passes, and later passes rip up only around markers. Pass 0 still works
# through every tile of the block, so it costs about what the route stage's
# does: on run r11's database it held 19 GB a tenth of the way through and
# 31 GB short of a fifth (run r12).
set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend arguments -verbose 1

if { [llength $reroute] > 0 } {
  eco_route
  set violations [drt::detailed_route_num_drvs]
  eco_progress "routed in detail"
}

# Mend antennas on the changed nets, as the route stage does
if { [llength $reroute] > 0 && !$::env(SKIP_ANTENNA_REPAIR_POST_DRT)
     && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
  set round 1
  if { [repair_antennas] } {
    eco_route
  }
  while { [check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    eco_route
    incr round
  }
  set violations [drt::detailed_route_num_drvs]
  eco_progress "mended antennas"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Fill the rows again
if { [env_var_exists_and_non_empty FILL_CELLS] } {
  filler_placement $::env(FILL_CELLS)
  check_placement
}

# Report the changes and write the result
report_design_area
puts "ECO: $added cells added, $resized resized, $removed removed"
if { [llength $reroute] > 0 } {
  puts "ECO: [llength [lsort -unique $reroute]] nets routed again, $violations router violations left"
} else {
  puts "ECO: no net changed, so the router did not run"
}
eco_progress "done"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
