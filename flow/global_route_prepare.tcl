# Before global routing

# Repair with margins for the routed wires
# Run r08 lost 33 ps of setup slack between the global-route estimate and
# the extracted routed block, and run r11 gained up to 40% of data slew on
# long nets of single-strength drivers.
set ::env(SETUP_SLACK_MARGIN) $::env(PKTZ_GRT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(PKTZ_GRT_HOLD_MARGIN)
set ::env(SLEW_MARGIN) $::env(PKTZ_GRT_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(PKTZ_GRT_CAP_MARGIN)

# Spread the cells by a site on each side
# Detailed routing of the unpadded placement left 40,600 violations after its
# first pass, most on M2 at cell pins (end-of-line keep-out, shorts), while
# global routing saw M2 only 33% used. The bus bands and port buffers are
# held in place and keep no padding. They are looked up one by one, since
# get_cells reads their escaped bus indices as patterns and finds none. The
# padding is taken off again before the flow's repair, whose placement check
# would count the held cells.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
    lappend held [sta::find_instance [$inst getName]]
  }
}
set_placement_padding -global -left $::env(PKTZ_ROUTE_CELL_PAD) -right $::env(PKTZ_ROUTE_CELL_PAD)
# Pin-dense cells take a second site each side: in run r10 the router left a
# marker over 9.4% of the OA22x2, 7.1% of the OAI22x1 and 6.9% of the OA211x2
# cells, against 2.3% of all cells, and in run r11 over 10.3% of the clock
# gates and 3.4% of the BUFx12 (1.7% of all cells).
set dense {}
foreach name $::env(PKTZ_ROUTE_DENSE_CELLS) {
  foreach master [get_lib_cells -quiet */${name}_ASAP7_75t_*] { lappend dense [get_name $master] }
}
if {[llength $dense] == 0} { error "Route padding: no library cell matches PKTZ_ROUTE_DENSE_CELLS" }
set_placement_padding -masters [lsort -unique $dense] -left $::env(PKTZ_ROUTE_DENSE_PAD) -right $::env(PKTZ_ROUTE_DENSE_PAD)
set_placement_padding -instances $held -left 0 -right 0
detailed_placement
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters [lsort -unique $dense] -left 0 -right 0
check_placement

# Leave more of M2 and M3 to pin access
set_global_routing_layer_adjustment M2 $::env(PKTZ_M2_ADJUSTMENT)
set_global_routing_layer_adjustment M3 $::env(PKTZ_M3_ADJUSTMENT)
