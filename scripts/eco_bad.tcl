# Bad cases for the repair round's own checks (make check-eco-bad)
# Reads the repair stage's last block and state and writes a damaged copy
# into ECO_BAD_RESULTS, for flow/eco_round.tcl to run on there:
#   unguided  a net to route (the first of the stage's nets) loses its
#             wiring and its route guides; the round must stop before the
#             router, naming a net without a route guide
#   unrouted  a new net with a route guide and no pin joins the nets to
#             route; the router cannot wire it, and the round must stop
#             after the router, naming a net left without wiring
set fault $::env(PKTZ_FAULT)
set from $::env(ECO_RESULTS)
set to $::env(ECO_BAD_RESULTS)
read_db $from/5_4_eco_work.odb
set block [ord::get_db_block]
source $from/5_4_eco_state.tcl
if { [llength $eco_state(reroute)] == 0 } {
  error "eco_bad: the stage's state names no net routed by the stage"
}
switch $fault {
  unguided {
    set net [$block findNet [lindex $eco_state(reroute) 0]]
    if { $net eq "NULL" || [$net getWire] eq "NULL" || [llength [$net getGuides]] == 0 } {
      error "eco_bad: the stage's first net [lindex $eco_state(reroute) 0] is not routed with guides"
    }
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
    puts "eco_bad: net [$net getName] has lost its wiring and its guides"
  }
  unrouted {
    set net [odb::dbNet_create $block eco_bad_net]
    set layer [[ord::get_db_tech] findLayer M2]
    set via [[ord::get_db_tech] findLayer M3]
    set die [$block getDieArea]
    set x [expr { ([$die xMin] + [$die xMax]) / 2 }]
    set y [expr { ([$die yMin] + [$die yMax]) / 2 }]
    set rect [odb::new_Rect $x $y [expr { $x + 1000 }] [expr { $y + 1000 }]]
    odb::dbGuide_create $net $layer $via $rect 0
    odb::delete_Rect $rect
    lappend eco_state(reroute) eco_bad_net
    puts "eco_bad: net eco_bad_net, with a route guide and no pin, is to be routed"
  }
  default {
    error "eco_bad: no fault $fault"
  }
}
set eco_state(pending) {}
set eco_state(release_boxes) {}
file mkdir $to
write_db $to/5_4_eco_work.odb
set file [open $to/5_4_eco_state.tcl w]
foreach key [lsort [array names eco_state]] {
  puts $file [list set eco_state($key) $eco_state($key)]
}
close $file
file copy -force $from/5_1_grt.sdc $to/5_1_grt.sdc
