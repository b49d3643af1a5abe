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
