# Repair after routing: the router's checker on the block of the last round
# Runs in a session of its own, on the block as written, with every net
# ordinary. A marker on a net that this stage routed sends both of its nets,
# and the held nets near it, to the next round, beside the nets of the
# router's own markers. Writes the number of such markers to
# 5_4_eco_check.status.
set round $::env(PKTZ_ECO_ROUND)
if { !$::env(PKTZ_ECO) } {
  puts "ECO: off, check $round does nothing"
  exit
}
read_db $::env(RESULTS_DIR)/5_4_eco_work.odb
set block [ord::get_db_block]
set eco_start [clock seconds]
source $::env(PKTZ_FLOW)/eco_lib.tcl
eco_load_state
if { [llength $reroute] == 0 } {
  puts "ECO: no net was routed, so nothing is checked"
  eco_status check 0
  exit
}
set before [llength $release_boxes]
set pending [lsort -unique [concat $pending [eco_check $round]]]
eco_save_state
eco_status check [expr { [llength $release_boxes] - $before }]
