# SRAM macro rows

source $::env(PKTZ_FLOW)/util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [pktz_dbu 0.054]
set row_height [pktz_dbu 0.27]

# Find the bank macros and order them by bank number
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set number 0
  regexp {(\d+)} [$inst getName] -> number
  lappend banks [list $number [$inst getName] $inst]
}
set banks [lsort -integer -index 0 [lsort -index 1 $banks]]
set count [llength $banks]
if {$count % 4} { error "Macros: $count banks, not a multiple of four" }
puts "Macros: $count banks"

# Snap to the site grid of the core
proc pktz_snap_x {core x} {
  set site [pktz_dbu 0.054]
  set origin [$core xMin]
  return [expr {$origin + int(ceil(($x - $origin) / double($site))) * $site}]
}

set master [[lindex $banks 0 2] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set channel [pktz_dbu $::env(MACRO_PIN_CHANNEL)]

# Find the M4 track pattern and the pin offset within the macro
set tech [[ord::get_db] getTech]
set track_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
set pin_box [lindex [[lindex [[$master findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# Rows as close to the south and north core edges as the grids allow
# A row must sit on the row grid and put its M4 pins on M4 tracks, or the
# router finds no access to them. The two grids repeat every 2.16 um, so a row
# moves inward by at most that much.
proc pktz_row_on_tracks {y step direction height offset flipped origin pitch} {
  for {set tries 0} {$tries < 16} {incr tries} {
    set pin [expr {$flipped ? $y + $height - $offset : $y + $offset}]
    if {($pin - $origin) % $pitch == 0} { return $y }
    set y [expr {$y + $direction * $step}]
  }
  error "Macros: no row position puts the SRAM pins on M4 tracks"
}
set south_y [pktz_row_on_tracks [$core yMin] $row_height 1 $height $pin_offset 1 $track_origin $track_step]
set north_start [expr {[$core yMin] + int(([$core yMax] - $height - [$core yMin]) / $row_height) * $row_height}]
set north_y [pktz_row_on_tracks $north_start $row_height -1 $height $pin_offset 0 $track_origin $track_step]
puts [format "Macros: south row at y = %.3f um, north row at y = %.3f um" [pktz_um $south_y] [pktz_um $north_y]]

# Pairs face a pin channel and abut back to back
# North macros are MY and R0, south ones R180 and MX, so every macro has its
# pins on the channel side and its rd_out pins toward the central channel.
set per_row [expr {$count / 2}]
set east_limit [expr {[$core xMax] - [pktz_dbu [expr {[pktz_um [[$block getDieArea] dx]] * $::env(EAST_STRIP_PCT) / 100.0}]]}]
foreach row {south north} {
  set x [pktz_snap_x $core [pktz_dbu $::env(MACRO_ROW_X)]]
  set offset [expr {$row eq "south" ? $per_row : 0}]
  for {set slot 0} {$slot < $per_row} {incr slot} {
    set inst [lindex $banks [expr {$offset + $slot}] 2]
    set left [expr {$slot % 2 == 0}]
    if {$row eq "north"} {
      set orient [expr {$left ? "MY" : "R0"}]
      set y $north_y
    } else {
      set orient [expr {$left ? "R180" : "MX"}]
      set y $south_y
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMax] > $east_limit} { error "Macros: [$inst getName] reaches the east strip" }
    puts [format "Macros: %-40s %-4s %8.3f %8.3f" [$inst getName] $orient [pktz_um [$box xMin]] [pktz_um [$box yMin]]]
    if {$left} {
      set x [pktz_snap_x $core [expr {[$box xMax] + $channel}]]
    } else {
      set x [pktz_snap_x $core [$box xMax]]
    }
  }
}
