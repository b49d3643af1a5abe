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

# Repair hold against the routed clock tree's spread
# On run r16's block the launch clock of the worst FF hold path reached its
# register 30.7 ps (10.6%) earlier on the extracted wires than on this
# estimate, through eleven levels of short clock nets, while the capture
# clock, behind two long nets, came 3.7 ps later. The path read +19.0 ps
# here and -20.55 ps routed. With every early clock path taken at
# PKTZ_GRT_HOLD_CLOCK_DERATE instead of the constraints' 0.95, 26 of the 27
# endpoints that missed hold on the routed block read negative on r16's
# global route (2,508 endpoints under 10 ps at FF with 0.874, 3,870 with
# 0.836). The common part of launch and capture clock paths is not derated
# (the timer removes its pessimism), so paths whose clocks part near the
# registers gain little margin, and paths across the tree the most. Setup is
# not repaired under this derate; the constraints' derates are read again
# after it.
set_timing_derate -early -clock -cell_delay $::env(PKTZ_GRT_HOLD_CLOCK_DERATE)
set_timing_derate -early -clock -net_delay $::env(PKTZ_GRT_HOLD_CLOCK_DERATE)
foreach corner $::env(CORNERS) {
  puts [format "Hold under the clock derate: %s %.2f ps, %d endpoints under %s ps" $corner \
    [sta::worst_slack -min -scene $corner] \
    [llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::env(PKTZ_GRT_DERATED_HOLD_MARGIN)]] $::env(PKTZ_GRT_DERATED_HOLD_MARGIN)]
}
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(PKTZ_GRT_DERATED_HOLD_MARGIN) -setup_margin 0 -verbose
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  puts [format "Hold under the clock derate after repair: %s %.2f ps" $corner [sta::worst_slack -min -scene $corner]]
}
source $::env(PKTZ_SDC_DIR)/pktz_derates.sdc
write_guides $::env(RESULTS_DIR)/route.guide
report_check_types -max_slew -max_capacitance -violators

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
