# PKTZ flow constraints

source $::env(PKTZ_SDC_DIR)/pktz_func.sdc

# Test controls
# The flow leaves scan enable and test mode free, so the scan paths are
# timed and get hold repair. They are bounded like the resets.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_input_delay 0 -clock core_clk [get_ports {scan_en test_mode}]
set_max_delay 941 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# Extra hold margin for the repairs
# After routing, run r11 missed hold on a scan input port's path (5.8 ps at
# SS) and on SRAM write data (4.7 ps at FF), paths that the repair before
# routing had left with its 10 ps margin. The flow gives them 20 ps more.
foreach bit $scan_core {
  set_input_delay {*}$core_edge -min -20 [get_ports "scan_in\[$bit\]"]
}
foreach bit {13 14} {
  set_input_delay {*}$fab_edge -min -20 [get_ports "scan_in\[$bit\]"]
}
set_input_delay {*}$ring_edge -min -20 [get_ports {scan_in[15]}]
set_clock_uncertainty -hold 28 [get_pins *u_macro/clk]
