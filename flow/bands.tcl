# Through-bus bands

source $::env(PKTZ_FLOW)/band_geometry.tcl

# Fix the stage flops in their bands
pktz_collect_fixed [ord::get_db_block]
set bit 0
foreach entry $::pktz_band_bits {
  lassign $entry pin_x stage1 stage2
  pktz_band_place stage1_flop $bit $pin_x $stage1
  pktz_band_place stage2_flop $bit $pin_x $stage2
  incr bit
}
puts "Bands: [expr {2 * $bit}] stage flops fixed"
