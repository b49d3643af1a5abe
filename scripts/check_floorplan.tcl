# Floorplan and scan checks

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow util.tcl]

# Read the flow settings
# PKTZ_CONFIG names the outline's settings (flow/config.mk by default); a
# file that includes another reads it first, and its own lines override.
proc read_settings {path settings} {
  set config [open $path]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$} $line -> included]} {
      set settings [read_settings [file join [file dirname $path] $included] $settings]
    } elseif {[regexp {^export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
  return $settings
}
set config_path [expr {[info exists ::env(PKTZ_CONFIG)] ? $::env(PKTZ_CONFIG) : [file join $root flow config.mk]}]
set settings [read_settings $config_path [dict create]]
puts "Settings: $config_path"

# Load the placed design
set database $::env(PKTZ_ODB)
puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set stage [expr {[info exists ::env(PKTZ_STAGE)] ? $::env(PKTZ_STAGE) : "place"}]
puts "Stage: $stage"

proc report_check {name passed detail} {
  upvar #0 failures failures
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} { incr failures }
  puts [format "%-28s %-4s %s" $name $verdict $detail]
}

# Find the bank macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend macros $inst }
}

# Turn one macro for the bad-input case
if {[info exists ::env(PKTZ_FAULT)] && $::env(PKTZ_FAULT) eq "turn-macro"} {
  set victim [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] 0]
  set turned [dict get {R0 MY MY R0 MX R180 R180 MX} [$victim getOrient]]
  $victim setPlacementStatus PLACED
  $victim setOrient $turned
  puts "Fault: [$victim getName] turned to $turned"
}

# Routing layers in the settings
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
report_check "routing layers" [expr {$max_layer eq "M7" && $min_layer in {M1 M2}}] "$min_layer to $max_layer"

# Outline
set die_width [pktz_um [$die dx]]
set die_height [pktz_um [$die dy]]
set aspect [expr {$die_width / $die_height}]
set aspect_set [dict get $settings OUTLINE_ASPECT]
report_check "aspect ratio" [expr {abs($aspect - $aspect_set) <= 0.02 * $aspect_set}] [format "%.1f x %.1f um, %.3f to 1 (set %s)" $die_width $die_height $aspect $aspect_set]

# Outline at the set coordinates
report_check "outline" [expr {abs($die_width - [dict get $settings OUTLINE_WIDTH]) < 0.0005 && abs($die_height - [dict get $settings OUTLINE_HEIGHT]) < 0.0005 && [$die xMin] == 0 && [$die yMin] == 0}] [format "%.3f x %.3f um (set %s x %s)" $die_width $die_height [dict get $settings OUTLINE_WIDTH] [dict get $settings OUTLINE_HEIGHT]]

# Starting utilization from the synthesized area
set core_area [expr {[pktz_um [$core dx]] * [pktz_um [$core dy]]}]
set start_limit [dict get $settings START_UTILIZATION_MAX]
# PKTZ_SYNTH_STAT names the report of an outline that starts from a netlist.
if {[info exists ::env(PKTZ_SYNTH_STAT)]} {
  set stat $::env(PKTZ_SYNTH_STAT)
} else {
  set stat [string map {/results/ /reports/} [file dirname $database]]/synth_stat.txt
}
if {[file exists $stat] && [regexp {Chip area for module '\\pktz': ([0-9.]+)} [exec cat $stat] -> synth_area]} {
  set start [expr {100.0 * $synth_area / $core_area}]
  report_check "starting utilization" [expr {$start <= $start_limit}] [format "%.1f%% of %.0f um2 (at most %s%%)" $start $core_area $start_limit]
} else {
  report_check "starting utilization" 0 "no synthesis report at $stat"
}

# Placed utilization
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set placed_area [expr {$placed_area + [pktz_um [$master getWidth]] * [pktz_um [$master getHeight]]}]
}
set placed [expr {100.0 * $placed_area / $core_area}]
set placed_limit [dict get $settings PLACED_UTILIZATION_MAX]
if {$stage eq "final"} {
  puts [format "%-28s %-4s %s" "routed utilization" "INFO" [format "%.1f%% of the core, fill left out" $placed]]
} else {
  report_check "placed utilization" [expr {$placed <= $placed_limit}] [format "%.1f%% (at most %s%%)" $placed $placed_limit]
}

# Macro rows and orientation
# North macros face down, south macros face up, and each pair's pins face
# its shared channel.
set site [pktz_dbu 0.054]
set row_height [pktz_dbu 0.27]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set north {}
set south {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box yMin] > $middle} { lappend north [list [$box xMin] $inst] } else { lappend south [list [$box xMin] $inst] }
}
report_check "macro count" [expr {[llength $macros] % 4 == 0 && [llength $north] == [llength $south]}] "[llength $north] north, [llength $south] south"
set channel [pktz_dbu [dict get $settings MACRO_PIN_CHANNEL]]
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] track_origin track_count track_step
foreach row {north south} {
  set insts [lsort -integer -index 0 [set $row]]
  set wrong {}
  set off_grid {}
  set off_track {}
  set rows_y {}
  set gaps {}
  set previous ""
  set slot 0
  foreach entry $insts {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    set expected [expr {$row eq "north" ? ($slot % 2 ? "R0" : "MY") : ($slot % 2 ? "MX" : "R180")}]
    if {[$inst getOrient] ne $expected} { lappend wrong "[$inst getName] [$inst getOrient]" }
    set read [[$inst findITerm {rd_out[0]}] getBBox]
    set address [[$inst findITerm {addr_in[0]}] getBBox]
    set faces_center [expr {$row eq "north" ? [$read yMin] < [$address yMin] : [$read yMin] > [$address yMin]}]
    set faces_channel [expr {$slot % 2 ? [$read xMin] - [$box xMin] < 100 : [$box xMax] - [$read xMax] < 100}]
    if {!$faces_center || !$faces_channel} { lappend wrong "[$inst getName] pins" }
    if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row_height} { lappend off_grid [$inst getName] }
    set pin_y [expr {([$read yMin] + [$read yMax]) / 2}]
    if {($pin_y - $track_origin) % $track_step} { lappend off_track [$inst getName] }
    lappend rows_y [$box yMin]
    if {$previous ne ""} {
      set gap [expr {[$box xMin] - $previous}]
      set wanted [expr {$slot % 2 ? $channel : 0}]
      if {abs($gap - $wanted) > $site} { lappend gaps [format "%.3f" [pktz_um $gap]] }
    }
    set previous [$box xMax]
    incr slot
  }
  set edge_gap [expr {$row eq "north" ? [$core yMax] - ([lindex $rows_y 0] + [[[lindex $insts 0 1] getMaster] getHeight]) : [lindex $rows_y 0] - [$core yMin]}]
  set one_row [expr {[llength [lsort -unique $rows_y]] == 1}]
  report_check "$row macro orientation" [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "all pins face their channel and the central channel"}]
  report_check "$row macro row" [expr {$one_row && $edge_gap < [pktz_dbu 2.16] && ![llength $gaps]}] [format "flush within %.3f um, spacing errors: %s" [pktz_um $edge_gap] [expr {[llength $gaps] ? $gaps : "none"}]]
  report_check "$row macro grid" [expr {![llength $off_grid]}] [expr {[llength $off_grid] ? [join $off_grid ", "] : "on the placement grid"}]
  report_check "$row macro pins" [expr {![llength $off_track]}] [expr {[llength $off_track] ? "off the M4 tracks: [join $off_track {, }]" : "on the M4 tracks"}]
  report_check "$row macro start" [expr {abs([pktz_um [lindex $insts 0 0]] - [dict get $settings MACRO_ROW_X]) < 0.06}] [format "x = %.3f um" [pktz_um [lindex $insts 0 0]]]
}

# East strip
set strip_x [expr {[$die xMax] - [pktz_dbu [expr {$die_width * [dict get $settings EAST_STRIP_PCT] / 100.0}]]}]
set intruders {}
foreach inst $macros {
  if {[[$inst getBBox] xMax] > $strip_x} { lappend intruders [$inst getName] }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMax] > $strip_x && ([$box yMax] >= [$die yMax] || [$box yMin] <= [$die yMin])} { lappend intruders [$bterm getName] }
  }
}
if {[dict get $settings EAST_STRIP_PCT] > 0} {
  report_check "east strip" [expr {![llength $intruders]}] [format "x > %.2f um: %s" [pktz_um $strip_x] [expr {[llength $intruders] ? [lrange $intruders 0 5] : "clear"}]]
} else {
  puts "east strip                   none in this outline"
}

# Pin sides and layers
set sides {
  west  {s_raster_* core_clk core_rst_n}
  east  {m_packet_*}
  north {fbus_n_* fab_clk}
  south {fbus_s_* ring_* scan_* test_mode}
}
set misplaced {}
set bad_layer {}
array unset pin_x
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  dict for {side patterns} $sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { set want $side } }
  }
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} { lappend misplaced "$name unplaced"; continue }
  set box [$bpin getBBox]
  set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > 7} { lappend bad_layer $name }
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMax] >= [$die yMax] ? "north" : "south"}]
  if {$side ne $want} { lappend misplaced "$name $side" }
  set pin_x($name) [expr {([$box xMin] + [$box xMax]) / 2}]
}
report_check "pin sides" [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [lrange $misplaced 0 5] : "[array size pin_x] signal pins on their sides"}]
report_check "pin layers" [expr {![llength $bad_layer]}] [expr {[llength $bad_layer] ? [lrange $bad_layer 0 5] : "M1 to M7"}]
set skewed 0
foreach north_name [pktz_ports $block {fbus_n_data fbus_n_ctrl}] south_name [pktz_ports $block {fbus_s_data fbus_s_ctrl}] {
  if {$pin_x($north_name) != $pin_x($south_name)} { incr skewed }
}
report_check "bus pins in line" [expr {!$skewed}] "$skewed of [llength [pktz_ports $block {fbus_n_data fbus_n_ctrl}]] bits off line"
set outside {}
foreach name [array names pin_x ring_*] {
  set x [pktz_um $pin_x($name)]
  if {$x < [dict get $settings RING_PIN_X] - 1 || $x > [dict get $settings RING_PIN_END] + 1} { lappend outside $name }
}
foreach name [concat [array names pin_x scan_*] test_mode] {
  if {[pktz_um $pin_x($name)] > [dict get $settings SCAN_PIN_END]} { lappend outside $name }
}
report_check "ring and scan pins" [expr {![llength $outside]}] [expr {[llength $outside] ? [lrange $outside 0 5] : "within their spans"}]

# Density in each pin channel
set limit [dict get $settings PIN_CHANNEL_MAX_DENSITY]
set channels {}
foreach row {north south} {
  set insts [lsort -integer -index 0 [set $row]]
  for {set slot 0} {$slot + 1 < [llength $insts]} {incr slot 2} {
    set left [[lindex $insts $slot 1] getBBox]
    set right [[lindex $insts [expr {$slot + 1}] 1] getBBox]
    lappend channels [list $row [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
  }
}
set cells_in [lrepeat [llength $channels] 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set index 0
  foreach entry $channels {
    lassign $entry row left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      lset cells_in $index [expr {[lindex $cells_in $index] + [pktz_um [$master getWidth]] * [pktz_um [$master getHeight]]}]
    }
    incr index
  }
}
set index 0
foreach entry $channels {
  lassign $entry row left bottom right top
  set area [expr {[pktz_um [expr {$right - $left}]] * [pktz_um [expr {$top - $bottom}]]}]
  set density [expr {100.0 * [lindex $cells_in $index] / $area}]
  report_check "pin channel $row [format %.0f [pktz_um $left]]" [expr {$density <= $limit}] [format "%.1f%% of %.0f um2 (at most %s%%)" $density $area $limit]
  incr index
}

# Scan chains
# Each chain is walked from its scan input through buffers to the scan
# inputs of its flops, and must end on its scan output port.
proc scan_next {net} {
  set found {}
  set queue [list $net]
  for {set depth 0} {$depth < 40 && [llength $queue]} {incr depth} {
    set following {}
    foreach current $queue {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [regexp {^INV} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend following [$out getNet] }
          }
        }
      }
    }
    set queue $following
  }
  return $found
}

set scan_flops 0
set excluded_scan {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {[regexp [string map {$$ $} [dict get $settings SCAN_EXCLUDE]] [$inst getName]]} { lappend excluded_scan [$inst getName] }
}
report_check "synchronizer flops" [expr {![llength $excluded_scan]}] [expr {[llength $excluded_scan] ? [lrange $excluded_scan 0 3] : "none is a scan flop"}]

set expected {}
foreach {clock count} [dict get $settings SCAN_CHAINS] {
  for {set index 0} {$index < $count} {incr index} { lappend expected $clock }
}
set ports [pktz_ports $block scan_in]
report_check "chain count" [expr {[llength $ports] == [llength $expected]}] "[llength $ports] scan ports, [llength $expected] chains in the settings"
set stitched 0
set chain 0
foreach port $ports {
  set net [[$block findBTerm $port] getNet]
  set domains {}
  set length 0
  set ending ""
  set problem ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      set problem "[llength $next] successors after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} { set ending $object; break }
    lappend domains [pktz_clock_root [$object findITerm CLK]]
    incr length
    set net [[$object findITerm QN] getNet]
  }
  set domains [lsort -unique $domains]
  set want [lindex $expected $chain]
  set passed [expr {$problem eq "" && $ending eq "scan_out\[$chain\]" && $domains eq [list $want]}]
  report_check "chain $chain" $passed [expr {$problem ne "" ? $problem : "$length flops on $domains, ends on $ending (wanted $want)"}]
  incr stitched $length
  incr chain
}
report_check "chain coverage" [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops in chains"

# Supply pins of every instance on a supply net
set floating 0
set first_floating ""
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
      if {$first_floating eq ""} { set first_floating "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
report_check "supply pins" [expr {$floating == 0}] [expr {$floating ? "$floating unconnected, first $first_floating" : "all on VDD or VSS"}]

# Macros inside the core and apart
set macro_problems {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_problems "[$macro getName] outside the core"
  }
  foreach other $macros {
    if {$other eq $macro || [string compare [$other getName] [$macro getName]] <= 0} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend macro_problems "[$macro getName] overlaps [$other getName]"
    }
  }
}
report_check "macro placement" [expr {[llength $macro_problems] == 0}] [expr {[llength $macro_problems] ? [lindex $macro_problems 0] : "inside the core, no overlap"}]

# Legal cell placement
set legal [expr {![catch {check_placement} message]}]
report_check "legal placement" $legal [expr {$legal ? "check_placement clean" : [string range $message 0 120]}]

# Routed instances and threshold flavours
# Taps, fill and decap cells are left out of both counts, as the
# specification's instance count leaves them out.
if {$stage eq "final"} {
  if {[info exists ::env(PKTZ_FAULT)] && $::env(PKTZ_FAULT) eq "slvt"} {
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_L $name]} continue
      set twin [[ord::get_db] findMaster [string range $name 0 end-1]SL]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      incr swapped
      if {$swapped >= 40000} break
    }
    puts "Fault: $swapped LVT cells swapped to SLVT"
  }
  set counted 0
  set slvt 0
  set counted_macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match DECAP* $name] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
    incr counted
    if {[$master isBlock]} { incr counted_macros; continue }
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  }
  set cells [expr {$counted - $counted_macros}]
  set share [expr {100.0 * $slvt / $counted}]
  report_check "SLVT share" [expr {$share <= 32.0}] [format "%.1f%% of %d instances (at most 32%%)" $share $counted]
  # Instance estimate of the first synthesis, derived in the plan
  set estimate 86100
  set limits [open [file join $root signoff pktz.limits.toml]]
  if {![regexp -line {^cells\s*=\s*(\d+)} [read $limits] -> ceiling]} {
    error "no cells limit in pktz.limits.toml"
  }
  close $limits
  report_check "routed instances" [expr {$counted <= $ceiling}] [format "%d (%d cells, %d macros), %.2f times the plan's estimate of %d, at most %d" $counted $cells $counted_macros [expr {double($counted) / $estimate}] $estimate $ceiling]
}

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
exit 0
