# Repair after routing: antenna check, fill and the stage's result
if { !$::env(PKTZ_ECO) } {
  puts "ECO: off, nothing to finish"
  exit
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_work.odb 5_1_grt.sdc
set block [ord::get_db_block]
set eco_start [clock seconds]
source $::env(PKTZ_FLOW)/eco_lib.tcl
eco_load_state

# Antennas: the route stage mends them after its router; ASAP7 has no
# antenna rules, so a violation here stops the stage rather than going on
# unmended.
if { [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log] } {
  error "ECO: antenna violations on the repaired block; this stage does not mend them"
}

# Fill the rows again
if { [env_var_exists_and_non_empty FILL_CELLS] } {
  filler_placement $::env(FILL_CELLS)
  check_placement
}

# Report the changes and write the result
report_design_area
lassign $eco_state(counts) added resized moved removed
puts "ECO: $added cells added, $resized resized, $moved moved, $removed removed"
set router [string trim [read [open $::env(RESULTS_DIR)/5_4_eco_router.status]]]
set check_file $::env(RESULTS_DIR)/5_4_eco_check.status
set check [expr { [file exists $check_file] ? [string trim [read [open $check_file]]] : "not run" }]
puts "ECO: [llength $reroute] nets routed again; the last round left $router router\
  violations, and the last check $check markers on those nets"
eco_progress "done"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
