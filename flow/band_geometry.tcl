# Through-bus band geometry

source $::env(PKTZ_FLOW)/util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [pktz_dbu 0.27]
set site [pktz_dbu 0.054]
set halo [pktz_dbu $::env(MACRO_HALO)]

# Find the macro rows that bound the central channel
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set channel_top [$core yMax]
set channel_bottom [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] > $middle} {
    set channel_top [expr {min($channel_top, [$box yMin] - $halo)}]
  } else {
    set channel_bottom [expr {max($channel_bottom, [$box yMax] + $halo)}]
  }
}

# Row orientation by height
foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
}
proc pktz_row_at {y} {
  upvar #0 ::pktz_row_orient orient
  if {![info exists orient($y)]} { error "Bands: no row at [pktz_um $y]" }
  return $orient($y)
}
array set ::pktz_row_orient [array get row_orient]

# Pair each bus bit with its two stages
set north [pktz_ports $block {fbus_n_data fbus_n_ctrl}]
set south [pktz_ports $block {fbus_s_data fbus_s_ctrl}]
if {[llength $north] != [llength $south]} { error "Bands: north and south buses differ in width" }
set bits {}
set widest 0
foreach north_name $north south_name $south {
  set north_term [$block findBTerm $north_name]
  set stage1 [pktz_flop_after [$north_term getNet]]
  set stage2 [pktz_flop_before [[$block findBTerm $south_name] getNet]]
  if {$stage1 eq "" || $stage2 eq ""} { error "Bands: no stage flops for $north_name" }
  set pin [[lindex [$north_term getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  lappend bits [list $pin_x $stage1 $stage2]
  set widest [expr {max($widest, [[$stage1 getMaster] getWidth], [[$stage2 getMaster] getWidth])}]
}
puts "Bands: [llength $bits] bits"

# Size the bands
# Each flop row holds every n-th bit, so n rows give each flop n pin pitches.
set pitch [pktz_dbu $::env(FBUS_PIN_PITCH)]
set flop_rows [expr {int(ceil(double($widest + $site) / $pitch))}]
set buffer_rows 3
set top_row [expr {[$core yMin] + (($channel_top - [$core yMin]) / $row_height - 1) * $row_height}]
set bottom_row [expr {[$core yMin] + int(ceil(double($channel_bottom - [$core yMin]) / $row_height)) * $row_height}]
set ::pktz_band_rows [dict create \
  stage1_buffer [list $top_row -$row_height] \
  stage1_flop [list [expr {$top_row - $buffer_rows * $row_height}] -$row_height] \
  stage2_buffer [list $bottom_row $row_height] \
  stage2_flop [list [expr {$bottom_row + $buffer_rows * $row_height}] $row_height]]
set ::pktz_band_count [dict create stage1_buffer $buffer_rows stage2_buffer $buffer_rows \
  stage1_flop $flop_rows stage2_flop $flop_rows]
puts "Bands: $flop_rows flop rows and $buffer_rows buffer rows, stage 1 below [pktz_um $channel_top], stage 2 above [pktz_um $channel_bottom]"

# Place a cell of a band in line with its pin
proc pktz_band_place {band bit pin_x inst} {
  set start [dict get $::pktz_band_rows $band]
  set rows [dict get $::pktz_band_count $band]
  lassign $start first step
  set y [expr {$first + ($bit % $rows) * $step}]
  set width [[$inst getMaster] getWidth]
  set site [pktz_dbu 0.054]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site) * $site}]
  set x [pktz_free_x $y $x $width]
  $inst setOrient [pktz_row_at $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
set ::pktz_band_bits $bits
