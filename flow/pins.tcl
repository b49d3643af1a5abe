# Pin placement by side

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [pktz_um [$die xMax]]
set die_height [pktz_um [$die yMax]]

# Nearest track of a layer, in microns
proc pktz_on_track {block tech layer_name coordinate axis} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $lines 0]
  set step [expr {[lindex $lines 1] - $origin}]
  set index [expr {round(([pktz_dbu $coordinate] - $origin) / double($step))}]
  return [pktz_um [expr {$origin + $index * $step}]]
}

# Place a list of pins along one edge from a start, at a pitch, on alternating layers
proc pktz_place_edge {block tech names side start pitch layers} {
  set die [$block getDieArea]
  set position $start
  set count 0
  foreach name $names {
    set layer [lindex $layers [expr {$count % [llength $layers]}]]
    set width [pktz_um [[$tech findLayer $layer] getWidth]]
    switch $side {
      west  { set location [list 0 [pktz_on_track $block $tech $layer $position y]]; set size [list 0.4 $width] }
      east  { set location [list [pktz_um [$die xMax]] [pktz_on_track $block $tech $layer $position y]]; set size [list 0.4 $width] }
      north { set location [list [pktz_on_track $block $tech $layer $position x] [pktz_um [$die yMax]]]; set size [list $width 0.4] }
      south { set location [list [pktz_on_track $block $tech $layer $position x] 0]; set size [list $width 0.4] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
    incr count
  }
}

# Raster input and core clock, west, centered
set raster [pktz_ports $block {s_raster_tvalid s_raster_tlast s_raster_tuser s_raster_tkeep s_raster_tdata s_raster_tready}]
set half [expr {[llength $raster] / 2}]
set west [concat [lrange $raster 0 [expr {$half - 1}]] core_clk core_rst_n [lrange $raster $half end]]
set west_pitch 0.384
set west_start [expr {$die_height / 2 - ([llength $west] - 1) * $west_pitch / 2}]
pktz_place_edge $block $tech $west west $west_start $west_pitch {M4 M6}

# Packet output, east, centered
set packet [pktz_ports $block {m_packet_tvalid m_packet_tready m_packet_tlast m_packet_tuser m_packet_tkeep m_packet_tdata}]
set east_pitch 0.384
set east_start [expr {$die_height / 2 - ([llength $packet] - 1) * $east_pitch / 2}]
pktz_place_edge $block $tech $packet east $east_start $east_pitch {M4 M6}

# Through-bus, north and south on the same x, bit by bit
set bus_north [pktz_ports $block {fbus_n_data fbus_n_ctrl}]
set bus_south [pktz_ports $block {fbus_s_data fbus_s_ctrl}]
pktz_place_edge $block $tech $bus_north north $::env(FBUS_PIN_X) $::env(FBUS_PIN_PITCH) {M5 M7}
pktz_place_edge $block $tech $bus_south south $::env(FBUS_PIN_X) $::env(FBUS_PIN_PITCH) {M5 M7}
pktz_place_edge $block $tech fab_clk north [expr {$::env(FBUS_PIN_X) - 1.0}] 0 {M5}

# Ring, south
set ring [concat ring_clk ring_rst_n [pktz_ports $block {ring_i_valid ring_i_data ring_node_id ring_o_valid ring_o_data}]]
set ring_pitch [expr {($::env(RING_PIN_END) - $::env(RING_PIN_X)) / double([llength $ring])}]
pktz_place_edge $block $tech $ring south $::env(RING_PIN_X) $ring_pitch {M5}

# Scan and test, south-west corner
set scan [pktz_ports $block {scan_en test_mode scan_in scan_out}]
set scan_pitch [expr {($::env(SCAN_PIN_END) - 3.0) / [llength $scan]}]
pktz_place_edge $block $tech $scan south 2.0 $scan_pitch {M5}

# Check that every pin is placed
set unplaced 0
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    puts "Pins: [$bterm getName] not placed"
    incr unplaced
  }
}
if {$unplaced} { error "Pins: $unplaced pins not placed" }
puts "Pins: [llength [$block getBTerms]] placed"
