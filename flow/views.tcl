# Hand-off views of one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the final constraints without input drivers
# write_timing_model would otherwise count the clock port's driving cell
# into every arc, and the neighbor's own driver would be counted twice.
set corner $::env(PKTZ_VIEW_CORNER)
set views $::env(PKTZ_VIEWS_DIR)
set source [open $::env(RESULTS_DIR)/6_final.sdc r]
set target [open $views/pktz_model.sdc w]
while {[gets $source line] >= 0} {
  if {![string match set_driving_cell* $line]} { puts $target $line }
}
close $source
close $target
read_sdc $views/pktz_model.sdc
source $::env(LAYER_PARASITICS_FILE)

# Extract this corner's parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/pktz_$corner.spef
read_spef -corner $corner $views/pktz_$corner.spef

# Write the timing model with the clock's own latency inside
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
write_timing_model -scene $corner -library_name pktz_$corner $views/pktz_$corner.lib
puts "Views: wrote pktz_$corner.lib and pktz_$corner.spef"

# Write the abstract and netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pktz.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/pktz.v
  puts "Views: wrote pktz.lef and pktz.v"
}
