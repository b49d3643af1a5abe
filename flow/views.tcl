# Hand-off views of one corner

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] views_budgets.tcl]
read_db $::env(HANDOFF_ODB)
set block $::env(HANDOFF_BLOCK)
set corner $::env(CORNERS)
set views $::env(HANDOFF_DIR)

# Extract this corner's parasitics
# The layer file gives the vias the kit's resistance, as sign-off does.
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${block}_$corner.spef
read_spef $views/${block}_$corner.spef
puts "Views: wrote ${block}_$corner.spef"

# Constrain as the main sign-off mode without input drivers
# write_timing_model would otherwise count the clock port's driving cell
# into every arc, and the neighbor's own driver would be counted twice.
read_signoff_constraints $::env(HANDOFF_SDC) 1

# Write the timing model with the clock's own latency inside
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${block}_$corner $views/${block}_$corner.lib
puts "Views: wrote ${block}_$corner.lib"
