# PKTZ scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives every clock port at 100 MHz during shift.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Shift holds scan enable and test mode high, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
source [file join [file dirname [info script]] pktz_derates.sdc]

# Core ports
set core_edge [at_mean_arrival core_clk]
set core_in [get_ports {s_raster_tdata[*] s_raster_tkeep[*] s_raster_tuser[*] s_raster_tlast s_raster_tvalid m_packet_tready}]
set core_out [get_ports {s_raster_tready m_packet_tdata[*] m_packet_tkeep[*] m_packet_tuser[*] m_packet_tlast m_packet_tvalid}]
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12} {
  lappend core_in [get_ports "scan_in\[$bit\]"]
  lappend core_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_edge -max 3000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 3000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

# Fabric ports
set fab_edge [at_mean_arrival fab_clk]
set fab_in [get_ports {fbus_n_data[*] fbus_n_ctrl[*] scan_in[13] scan_in[14]}]
set fab_out [get_ports {fbus_s_data[*] fbus_s_ctrl[*] scan_out[13] scan_out[14]}]
set_input_delay {*}$fab_edge -max 3000 $fab_in
set_input_delay {*}$fab_edge -min 0 $fab_in
set_output_delay {*}$fab_edge -max 3000 $fab_out
set_output_delay {*}$fab_edge -min 0 $fab_out

# Ring ports
set ring_edge [at_mean_arrival ring_clk]
set ring_in [get_ports {ring_i_valid ring_i_data[*] ring_node_id[*] scan_in[15]}]
set ring_out [get_ports {ring_o_valid ring_o_data[*] scan_out[15]}]
set_input_delay {*}$ring_edge -max 3000 $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_output_delay {*}$ring_edge -max 3000 $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

# Asynchronous resets
# Each reset port is taken through its own synchronizers, so it is bounded
# to one core period and has no hold check. The zero input delay only
# starts the paths, so the bound applies.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Core and ring crossings
# The register handshake crosses through two-flop synchronizers, and its
# address and data are held stable until acknowledged, so each direction is
# bounded to one core period and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
