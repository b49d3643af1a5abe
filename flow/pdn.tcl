# PKTZ power grid

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M5 and M6 straps, M8 and M9 straps as block pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 16.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 16.0 -offset 2.0
# The M1 and M2 rails overlap along every row, and pdngen's default array
# fills the overlap with V1 cuts at their closest pitch: the router counted
# 4.49 million fixed V1 shapes in run r12, the largest part of the fixed
# geometry that each of its tiles loads. One cut every 0.54 um keeps the
# rails joined at ten points between the M5 straps' via stacks.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch 0.54
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join M6 to M8 through narrow M7 straps
# pdngen leaves the parallel M6 and M8 straps unjoined when M7 holds only
# via stacks (PDN-0179), so M7 takes one strap pair every 16 um. The default
# via arrays break the cut spacing of V6 and V8, so their pitches are widened.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 16.0 -offset 2.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid: M5 straps over each macro join its M4 supply pins
# The core grid stops at this halo. At 2 um, the same as the rows' halo, the
# VDD rail of the first row above the south SRAMs lay on its edge and got no
# vias, which gave the 3.04% drop of run r08. At 1 um every rail is inside
# the core grid.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
