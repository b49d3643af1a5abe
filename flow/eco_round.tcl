# Repair after routing: one round of detailed routing
# Routes the nets of the stage that have no wiring, and the nets that the
# last round or check sent back, with every other routed net held: as FIXED
# wiring where the router will work, as special wiring elsewhere
# (eco_hold_nets). Writes the block back to 5_4_eco_work.odb,
# the router's count to 5_4_eco_router.status, and the nets and areas of its
# markers to the stage's state for the next round.
set round $::env(PKTZ_ECO_ROUND)
if { !$::env(PKTZ_ECO) } {
  puts "ECO: off, round $round does nothing"
  exit
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_work.odb 5_1_grt.sdc
set block [ord::get_db_block]
set eco_start [clock seconds]
source $::env(PKTZ_FLOW)/eco_lib.tcl
eco_load_state

# Clear the nets that the last round or check sent back
foreach name $pending {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "ECO: net $name, sent back to this round, is not in the block"
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  if { $net ni $reroute } {
    lappend reroute $net
  }
  puts "ECO: $name routed again in round $round"
}
set pending {}

# The router's settings, as the route stage gives them
# The power grid's vias are not repaired here: the held nets are special too.
set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(PKTZ_ECO_ROUND_PASSES)]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
lappend arguments -verbose 1

# Every net to route has its route guides: the router leaves a net without
# them unrouted and says nothing
set count 0
set unguided {}
foreach net $reroute {
  if { [$net getWire] eq "NULL" } {
    incr count
    if { [llength [$net getGuides]] == 0 } {
      lappend unguided [$net getName]
    }
  }
}
if { [llength $unguided] > 0 } {
  error "ECO: [llength $unguided] nets to route in round $round have no route guide,\
    for example [lrange $unguided 0 4]"
}
if { $count == 0 && [llength $release_boxes] == 0 } {
  puts "ECO: round $round has no net to route"
  eco_save_state
  eco_status router 0
  exit
}

# Route the nets without wiring
# A pin without access (DRT-1231) sends its net and the held nets near it
# to the next round; a marker of the router sends its nets and the held
# nets near it (PKTZ_ECO_MARKER_MARGIN, on the marker's layer and the
# layers next to it).
puts "ECO: detailed route, round $round of at most $::env(PKTZ_ECO_ROUTE_ROUNDS), $count nets without wiring, [ord::thread_count] threads"
eco_hold_nets
set failed [catch { tee -variable route_log [list log_cmd detailed_route {*}$arguments] } message]
eco_release_nets
eco_progress "round $round routed"
if { $failed } {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if { ![string match *DRT-1231* $message] || [llength $pins] == 0 } {
    error $message
  }
  foreach {line pin} $pins {
    set iterm [$block findITerm $pin]
    if { $iterm eq "NULL" } {
      error "ECO: the router names pin $pin, which the block does not have"
    }
    puts "ECO: no access to $pin"
    lappend pending [[$iterm getNet] getName]
    set box [[$iterm getInst] getBBox]
    lappend release_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] marker {M1 M2 M3 V1 V2}]
  }
  set violations -1
  puts "ECO: round $round stopped on [llength $pending] pins without access"
} else {
  # Every net that the round was to route has wiring now
  set unrouted {}
  foreach net $reroute {
    if { [$net getWire] eq "NULL" } {
      lappend unrouted [$net getName]
    }
  }
  if { [llength $unrouted] > 0 } {
    error "ECO: round $round left [llength $unrouted] of its nets without wiring,\
      for example [lrange $unrouted 0 4]"
  }
  set violations [drt::detailed_route_num_drvs]
  puts "ECO: round $round left $violations router violations"
  if { $violations > 0 } {
    set pending [eco_marker_nets $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt]
    eco_marker_boxes $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_work.odb
eco_save_state
eco_status router $violations
eco_progress "round $round written"
