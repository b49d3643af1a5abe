# Extraction of the routed block, for the repair after routing
# This runs in a session of its own, which writes no database:
# extract_parasitics orders every net's wiring in place, and in run r17 the
# repair's block, written after that, lost the extension of 19 M2 wire ends
# in its DEF and GDS, which sign-off's LVS found missing from the GDS.
if { !$::env(PKTZ_ECO) } {
  puts "ECO: off, nothing extracted"
  exit
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
puts "ECO: wrote 5_4_eco_routed.spef"
