# After global routing

# Repair the nets that the incremental routes lengthened
# The flow's repair routes its new buffers' nets afterwards and never looks
# at their slew again. In run r14 one of them went 233 um round congestion
# for a 69 x 41 um box: the global-route estimate gave its four loads 429 ps,
# and the routed wires 424 ps. Repaired here, they read 141 ps.
report_check_types -max_slew -max_capacitance -violators
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
report_check_types -max_slew -max_capacitance -violators

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
