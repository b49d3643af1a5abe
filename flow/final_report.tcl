# After the final report

# Read the extracted parasitics into each corner
# Read once, the SPEF left the fast corner's hold a few ps off sign-off's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Pick the port budgets' reference registers on the extracted wires
# Sign-off chooses them on the routed block, and the written constraints
# keep those of the clock tree stage.
set ::clock_tree_built 1
source $::env(PKTZ_FLOW_SDC)

# Report the worst paths of each corner
foreach corner $::env(CORNERS) {
  set report $::env(REPORTS_DIR)/6_final_$corner.rpt
  puts "Final: $corner corner"
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end > $report
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end >> $report
  report_checks -path_delay max -scenes $corner -fields {slew cap fanout} >> $report
  report_checks -path_delay min -scenes $corner -fields {slew cap fanout} >> $report
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Report the clock arrivals at the SRAMs and the chain ends
source $::env(PKTZ_FLOW)/clock_report.tcl
pktz_report_sram_clocks
pktz_report_chain_ends
