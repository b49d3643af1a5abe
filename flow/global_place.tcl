# After global placement

source $::env(PKTZ_FLOW)/util.tcl

set block [ord::get_db_block]

# Fix the bus port buffers in their bands
# The flow buffers the ports after the bands were set, so the buffers are
# found here by tracing from each bus pin.
source $::env(PKTZ_FLOW)/band_geometry.tcl
pktz_collect_fixed $block
set placed 0
set bit 0
foreach north_name [pktz_ports $block {fbus_n_data fbus_n_ctrl}] south_name [pktz_ports $block {fbus_s_data fbus_s_ctrl}] {
  set pin_x [lindex $::pktz_band_bits $bit 0]
  foreach iterm [[[$block findBTerm $north_name] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [pktz_is_buffer [$inst getMaster]]} {
      pktz_band_place stage1_buffer $bit $pin_x $inst
      incr placed
    }
  }
  foreach iterm [[[$block findBTerm $south_name] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [pktz_is_buffer [$inst getMaster]]} {
      pktz_band_place stage2_buffer $bit $pin_x $inst
      incr placed
    }
  }
  incr bit
}
puts "Bands: $placed port buffers fixed"

# Stitch the chains unless the netlist brings them
if {$::env(PKTZ_SCAN_INSERT)} {
  source $::env(PKTZ_FLOW)/scan_stitch.tcl
}
