# Before global routing

# Repair with margins for the routed wires
# Run r08 lost 33 ps of setup slack and gained up to 9% of data slew between
# the global-route estimate and the extracted routed block, and no repair
# follows the router.
set ::env(SETUP_SLACK_MARGIN) $::env(PKTZ_GRT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(PKTZ_GRT_HOLD_MARGIN)
set ::env(SLEW_MARGIN) $::env(PKTZ_GRT_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(PKTZ_GRT_CAP_MARGIN)

# Spread the cells by a site on each side
# Detailed routing of the unpadded placement left 40,600 violations after its
# first pass, most on M2 at cell pins (end-of-line keep-out, shorts), while
# global routing saw M2 only 33% used. The bus bands and port buffers are
# held in place and keep no padding. The padding is taken off again before
# the flow's repair, whose placement check would count the held cells.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
    lappend held [$inst getName]
  }
}
set_placement_padding -global -left $::env(PKTZ_ROUTE_CELL_PAD) -right $::env(PKTZ_ROUTE_CELL_PAD)
set_placement_padding -instances [get_cells $held] -left 0 -right 0
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement

# Leave more of M2 and M3 to pin access
set_global_routing_layer_adjustment M2 $::env(PKTZ_M2_ADJUSTMENT)
set_global_routing_layer_adjustment M3 $::env(PKTZ_M3_ADJUSTMENT)
