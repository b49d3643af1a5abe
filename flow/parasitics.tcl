# Wire parasitics and derates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the trees are routed
set_wire_rc -clock -layer M5

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops the grid analysis (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Restore the derates, which the flow's canonical SDC leaves out
source $::env(PKTZ_SDC_DIR)/pktz_derates.sdc
