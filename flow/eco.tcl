# Repair after routing

# Pass the routed and filled block on when the ECO is off
if { !$::env(PKTZ_ECO) } {
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  puts "ECO: off, 5_3_fillcell.odb passed on unchanged"
  exit
}

# Read the router's database and the flow constraints
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set eco_start [clock seconds]

# Print the time and peak memory so far
proc eco_progress { message } {
  set status [open /proc/self/status]
  regexp {VmHWM:\s+([0-9]+)} [read $status] -> peak
  close $status
  puts [format "ECO: %s (%.1f min, peak %.1f GB)" $message \
    [expr { ([clock seconds] - $::eco_start) / 60.0 }] [expr { $peak / 1048576.0 }]]
}

# Report each corner's worst slack and limit violations
proc eco_report { title } {
  puts "ECO: $title"
  foreach corner $::env(CORNERS) {
    puts [format "ECO: %-4s setup %7.2f ps, hold %7.2f ps, hold TNS %8.2f ps" $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner] \
      [sta::total_negative_slack -min -scene $corner]]
    report_check_types -scenes $corner -max_slew -max_capacitance -violators
  }
  puts "ECO: [sta::max_slew_violation_count] slew and\
    [sta::max_capacitance_violation_count] capacitance violations"
}

# List a net's pins
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Read the routed wires' extraction into each corner
# flow/eco_extract.tcl wrote it in a session of its own, so this block's
# wiring stays as the router wrote it. Nets that the repair changes fall
# back to placement estimates.
estimate_parasitics -placement
set spef $::env(RESULTS_DIR)/5_4_eco_routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
eco_progress "read the routed block's extraction"
eco_report "before repair"

# Take out the fillers
remove_fillers

# Record the cells and connections before repair
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

# Repair slew, capacitance, setup and hold
# The hold repair may use the HB delay cells, as after the clock tree.
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set ::env(SETUP_SLACK_MARGIN) $::env(PKTZ_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(PKTZ_HOLD_MARGIN)
set ::env(SLEW_MARGIN) $::env(PKTZ_ECO_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(PKTZ_GRT_CAP_MARGIN)
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
eco_progress "repaired"

# Legalize the new and resized cells only
set locked {}
set moving {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists cell_before($name)]
       || [lindex $cell_before($name) 0] ne [[$inst getMaster] getName] } {
    lappend moving $name
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: legalizing [llength $moving] cells around [llength $locked] locked ones"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
eco_report "after repair, with the changed nets estimated"

# Count the changed cells
set added 0
set resized 0
set moved 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if { ![info exists cell_before($name)] } {
    incr added
    set changed($name) 1
    continue
  }
  incr kept
  if { [lindex $cell_before($name) 0] ne [lindex $now 0] } {
    incr resized
    set changed($name) 1
  } elseif { $cell_before($name) ne $now } {
    incr moved
    set changed($name) 1
  }
}
set removed [expr { [array size cell_before] - $kept }]
puts "ECO: $added cells added, $resized resized, $moved moved, $removed removed"

# Areas where held wiring would block the router
# A new or changed cell sits where the route stage saw filler, so its pins
# can lie under other nets' M1 to M3 wires; a marker of an earlier round
# marks such a place too. Nets with wiring there on those layers are routed
# again with the changed ones instead of being held.
set release_boxes {}
foreach name [array names changed] {
  set box [[$block findInst $name] getBBox]
  lappend release_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] cell {M1 M2 M3 V1 V2}]
}

# Remove the wires of every net whose pins changed or moved
set reroute {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  set touched [expr { ![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net] }]
  if { !$touched } {
    foreach iterm [$net getITerms] {
      if { [info exists changed([[$iterm getInst] getName])] } {
        set touched 1
        break
      }
    }
  }
  if { $touched } {
    lappend reroute $net
  }
}
foreach net $reroute {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $reroute] nets to route again"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set unguided 0
foreach net $reroute {
  if { [llength [$net getGuides]] == 0 } {
    incr unguided
  }
}
puts "ECO: $unguided of the changed nets have no route guide"
eco_progress "routed globally"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb

# Digest of a net's wiring: its entries' count, and a weighted sum of their
# codes and values
proc eco_wire_digest { wire } {
  set count [$wire length]
  set sum 0
  for {set i 0} {$i < $count} {incr i} {
    set sum [expr { ($sum * 31 + [$wire getOpcode $i] * 7 + [$wire getData $i]) % 2305843009213693951 }]
  }
  return "$count:$sum"
}

# Hold every other routed net as special wiring
# The router skips special nets and reads their wiring as fixed shapes, so
# only the changed nets are routed and no other wire can move. Each held net
# gets its routed shapes as special wires, and its own wiring is detached
# while the router runs, since the router's write-back destroys the wiring of
# every net (seen on run r16's block). On that block a plain incremental
# route held 30.7 GB a fifth of the way through its first pass (8 threads),
# on its way past this machine's memory; run r14's had counted 1.7 million
# markers at 30%. The access points of the last route are dropped too: the
# router's write-back crashed on them (signal 11 in dbITerm::setAccessPoint)
# with nets held, and it finds them again for the nets that it routes.
# A net's patches: the router's RECT entries, which dbWirePathItr leaves out
# Run r18's block had 167,743 of them, each written as a path of its own
# (PATH with the layer's id, X, Y, then RECT with four offsets from that
# point); 189 of its 563 sign-off routing markers touched a patch of a held
# net, which the router had not seen while the net was held. Another form
# stops the stage.
proc eco_wire_patches { wire } {
  global layer_by_id
  set patches {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if { ([$wire getOpcode $i] & 31) != 14 } {
      continue
    }
    if { $i < 3 || $i + 3 >= $count
         || ([$wire getOpcode [expr { $i - 3 }]] & 31) != 0
         || ([$wire getOpcode [expr { $i - 2 }]] & 31) != 4
         || ([$wire getOpcode [expr { $i - 1 }]] & 31) != 5 } {
      error "ECO: a patch of net [[$wire getNet] getName] at entry $i is not\
        written as PATH, X, Y, RECT"
    }
    set id [$wire getData [expr { $i - 3 }]]
    if { ![info exists layer_by_id($id)] } {
      error "ECO: a patch of net [[$wire getNet] getName] names layer id $id"
    }
    set x [$wire getData [expr { $i - 2 }]]
    set y [$wire getData [expr { $i - 1 }]]
    lappend patches [list $layer_by_id($id) \
      [expr { $x + [$wire getData $i] }] [expr { $y + [$wire getData [expr { $i + 1 }]] }] \
      [expr { $x + [$wire getData [expr { $i + 2 }]] }] [expr { $y + [$wire getData [expr { $i + 3 }]] }]]
  }
  return $patches
}
foreach layer [[ord::get_db_tech] getLayers] {
  set layer_by_id([$layer getId]) $layer
}

proc eco_hold_nets { } {
  global block reroute held release_boxes
  # Index the release areas by 2 um tiles, widened by their margins: a
  # changed cell's by PKTZ_ECO_RELEASE_MARGIN on M1 to M3, a marker's by
  # PKTZ_ECO_MARKER_MARGIN on its layer and the layers next to it
  set margins [dict create cell [$block micronsToDbu $::env(PKTZ_ECO_RELEASE_MARGIN)] \
    marker [$block micronsToDbu $::env(PKTZ_ECO_MARKER_MARGIN)]]
  set tile [$block micronsToDbu 2]
  set tiles {}
  foreach box $release_boxes {
    lassign $box x1 y1 x2 y2 kind names
    set margin [dict get $margins $kind]
    set x1 [expr { $x1 - $margin }]
    set y1 [expr { $y1 - $margin }]
    set x2 [expr { $x2 + $margin }]
    set y2 [expr { $y2 + $margin }]
    for {set i [expr { $x1 / $tile }]} {$i <= $x2 / $tile} {incr i} {
      for {set j [expr { $y1 / $tile }]} {$j <= $y2 / $tile} {incr j} {
        dict lappend tiles $i,$j [list $x1 $y1 $x2 $y2 $names]
      }
    }
  }
  # Each area frees the nets near it once: the nets routed in its round are
  # held in the next (the first run of cab4e94 freed the 2,704 nets near
  # the new cells again in its second round, and repeated the first)
  set release_boxes {}

  set held {}
  set released 0
  set boxes 0
  set patches 0
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set shapes {}
    set extents {}
    $itr begin $wire
    while { [$itr getNextPath $path] } {
      while { [$itr getNextShape $pshape] } {
        set shape [$pshape cget -shape]
        if { [$shape isVia] } {
          set point [$pshape cget -point]
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          lappend shapes [list via $via [$point getX] [$point getY]]
          set layer [$via getBottomLayer]
        } else {
          set layer [$shape getTechLayer]
          lappend shapes [list box $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        lappend extents [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    foreach patch [eco_wire_patches $wire] {
      lappend shapes [list box {*}$patch]
      lappend extents $patch
      incr patches
    }
    set blocking 0
    if { [dict size $tiles] > 0 } {
      foreach extent $extents {
        lassign $extent layer x1 y1 x2 y2
        set name [$layer getName]
        for {set i [expr { $x1 / $tile }]} {$i <= $x2 / $tile && !$blocking} {incr i} {
          for {set j [expr { $y1 / $tile }]} {$j <= $y2 / $tile && !$blocking} {incr j} {
            if { [dict exists $tiles $i,$j] } {
              foreach area [dict get $tiles $i,$j] {
                lassign $area bx1 by1 bx2 by2 names
                if { $name in $names
                     && $x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1 } {
                  set blocking 1
                  break
                }
              }
            }
          }
        }
        if { $blocking } {
          break
        }
      }
    }
    if { $blocking } {
      odb::dbWire_destroy $wire
      lappend reroute $net
      incr released
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
      if { [lindex $item 0] eq "via" } {
        lassign $item kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $item kind layer x1 y1 x2 y2
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      }
      incr boxes
    }
    lappend held [list $net $wire [eco_wire_digest $wire]]
    $wire detach
    $net clearGuides
    $net setSpecial
  }
  set points 0
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
    incr points
  }
  puts "ECO: $released held nets with wiring near a changed cell or a marker routed again"
  puts "ECO: [llength $held] routed nets held as $boxes special shapes ($patches of them\
    the router's patches), $points access points dropped"
}

# Give the held nets back their own wiring alone, unchanged
# A held net can come back with wiring of the router's too (one net in round
# 2 of run r17, whose held nets had lost their guides in round 1): the
# router's part goes and the held wiring alone comes back.
proc eco_release_nets { } {
  global held
  set changed 0
  set extra 0
  foreach item $held {
    lassign $item net wire digest
    $net destroySWires
    $net clearSpecial
    if { [$net getWire] ne "NULL" } {
      incr extra
      puts "ECO: held net [$net getName] got wiring from the router, which is dropped"
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    if { [eco_wire_digest $wire] ne $digest } {
      incr changed
      puts "ECO: held net [$net getName] changed its wiring"
    }
  }
  if { $changed > 0 } {
    error "ECO: $changed held nets changed in the router"
  }
  puts "ECO: [llength $held] held nets released with their wiring unchanged,\
    $extra with the router's wiring dropped"
  set held {}
}

# Name the nets in the router's markers
proc eco_marker_nets { report } {
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend names $name
      }
    }
  }
  close $file
  return [lsort -unique $names]
}

# Add the router's marker areas to the release areas
proc eco_marker_boxes { report } {
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if { [regexp {bbox = } $line] } {
      eco_marker_area $line
    }
  }
  close $file
}

# Add a marker's area to the release areas, from its bbox line
# A marker on Mn frees Mn-1 to Mn+1 and the vias between them; one on a via
# layer Vn frees Mn, Mn+1 and Vn.
proc eco_marker_area { line } {
  global block release_boxes
  if { ![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
          $line -> x1 y1 x2 y2 layer] } {
    error "ECO: unread marker line: $line"
  }
  if { [regexp {^M([0-9]+)$} $layer -> n] } {
    set names [list M[expr { $n - 1 }] M$n M[expr { $n + 1 }] V[expr { $n - 1 }] V$n]
  } elseif { [regexp {^V([0-9]+)$} $layer -> n] } {
    set names [list M$n M[expr { $n + 1 }] V$n]
  } else {
    set names [list $layer]
  }
  lappend release_boxes [list {*}[lmap value [list $x1 $y1 $x2 $y2] { $block micronsToDbu $value }] marker $names]
}

# Check the new wiring with the router's checker, all nets ordinary again
# The router's own count ended at 0 in run r18, yet sign-off's routing check
# found 563 corner, end-of-line and spacing markers, each between a net
# routed again and a held one, 343 of them at a patch that the router had
# put on the net it routed. The router's checker (drt::check_drc) is run
# here on the released block, in vertical strips of PKTZ_ECO_CHECK_STRIP um
# to bound its memory (the whole block at once held 26.4 GB); each marker
# that names a net routed by this stage sends both of its nets, and the held
# nets near it, to another round. The checker also reports false markers at
# its tiles' edges, so a marker can come back at the same place; the rounds
# are bounded, and sign-off's routing check judges the result.
proc eco_check { round } {
  global block reroute release_boxes
  set routed {}
  foreach net $reroute {
    dict set routed [$net getName] 1
  }
  set die [$block getDieArea]
  set step [$block micronsToDbu $::env(PKTZ_ECO_CHECK_STRIP)]
  set report $::env(REPORTS_DIR)/5_4_eco_check_$round.rpt
  set all [open $report w]
  set markers 0
  set ours 0
  set names {}
  for {set x [$die xMin]} {$x < [$die xMax]} {incr x $step} {
    set x2 [expr { min($x + $step, [$die xMax]) }]
    set strip $::env(REPORTS_DIR)/5_4_eco_check_strip.rpt
    file delete $strip
    drt::check_drc -box [list $x [$die yMin] $x2 [$die yMax]] -output_file $strip \
      -marker_name eco_check
    set category [$block findMarkerCategory eco_check]
    set count [expr { $category eq "NULL" ? 0 : [$category getMarkerCount] }]
    if { [file exists $strip] } {
      set file [open $strip]
      set lines [split [read $file] "\n"]
      close $file
    } elseif { $count == 0 } {
      set lines {}
    } else {
      error "ECO: the router's check counted $count markers and wrote no report"
    }
    puts -nonewline $all [join $lines "\n"]
    set read 0
    for {set i 0} {$i < [llength $lines]} {incr i} {
      if { ![string match "violation type:*" [lindex $lines $i]] } {
        continue
      }
      incr markers
      incr read
      set nets [lmap {match name} [regexp -all -inline {net:(\S+)} [lindex $lines [expr { $i + 1 }]]] {
        string map {\\ {}} $name
      }]
      set mine 0
      foreach name $nets {
        if { [dict exists $routed $name] } {
          set mine 1
        }
      }
      if { $mine } {
        incr ours
        lappend names {*}$nets
        eco_marker_area [lindex $lines [expr { $i + 2 }]]
      }
    }
    if { $read != $count } {
      error "ECO: the router's check counted $count markers, and $read were read from its report"
    }
    if { $category ne "NULL" } {
      odb::dbMarkerCategory_destroy $category
    }
  }
  close $all
  file delete $::env(REPORTS_DIR)/5_4_eco_check_strip.rpt
  puts "ECO: the router's check, round $round: $markers markers, $ours of them on nets routed here"
  eco_progress "checked"
  return [lsort -unique $names]
}

# Route in detail, round by round, until the router and its checker agree
# Each round routes the nets that have no wiring, with every routed net held,
# those routed in earlier rounds too. A pin without access (DRT-1231) or a
# marker of the router sends the nets that it names to the next round, and
# once the router ends clean, so does a marker of its checker on a net that
# this stage routed (eco_check). Held nets with wiring within
# PKTZ_ECO_MARKER_MARGIN of a marker, on its layer and the layers next to
# it, go with them. Each round stops after PKTZ_ECO_ROUND_PASSES passes, and what is left after
# PKTZ_ECO_ROUTE_ROUNDS rounds is reported for sign-off to judge.
proc eco_route { } {
  global arguments block reroute
  set rounds $::env(PKTZ_ECO_ROUTE_ROUNDS)
  set passes [list -droute_end_iter $::env(PKTZ_ECO_ROUND_PASSES)]
  for {set round 1} {1} {incr round} {
    set count 0
    foreach net $reroute {
      if { [$net getWire] eq "NULL" } {
        incr count
      }
    }
    puts "ECO: detailed route, round $round of at most $rounds, $count nets, [ord::thread_count] threads"
    eco_hold_nets
    set failed [catch { tee -variable route_log [list log_cmd detailed_route {*}$arguments {*}$passes] } message]
    eco_release_nets
    eco_progress "round $round routed"
    if { $failed } {
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
      if { ![string match *DRT-1231* $message] || [llength $pins] == 0 } {
        error $message
      }
      set names {}
      foreach {line pin} $pins {
        set iterm [$block findITerm $pin]
        if { $iterm eq "NULL" } {
          error "ECO: the router names pin $pin, which the block does not have"
        }
        puts "ECO: no access to $pin"
        lappend names [[$iterm getNet] getName]
      }
    } else {
      set violations [drt::detailed_route_num_drvs]
      puts "ECO: round $round left $violations router violations"
      if { $violations > 0 } {
        set names [eco_marker_nets $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
        eco_marker_boxes $::env(REPORTS_DIR)/5_4_eco_drc.rpt
      } else {
        set names [eco_check $round]
        if { [llength $names] == 0 } {
          return
        }
      }
    }
    if { $round >= $rounds } {
      if { $failed } {
        error $message
      }
      puts "ECO: markers left after $round rounds"
      return
    }
    set cleared 0
    foreach name $names {
      set net [$block findNet $name]
      if { $net ne "NULL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        if { $net ni $reroute } {
          lappend reroute $net
        }
        incr cleared
        puts "ECO: $name cleared, to route again"
      }
    }
    if { $failed && $cleared == 0 } {
      error $message
    }
  }
}

# Route the changed nets in detail, as the route stage does
# The power grid's vias are not repaired here: the held nets are special too.
set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
lappend arguments -verbose 1

if { [llength $reroute] > 0 } {
  eco_route
  set violations [drt::detailed_route_num_drvs]
  eco_progress "routed in detail"
}

# Mend antennas on the changed nets, as the route stage does
if { [llength $reroute] > 0 && !$::env(SKIP_ANTENNA_REPAIR_POST_DRT)
     && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] } {
  set round 1
  if { [repair_antennas] } {
    eco_route
  }
  while { [check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    eco_route
    incr round
  }
  set violations [drt::detailed_route_num_drvs]
  eco_progress "mended antennas"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Fill the rows again
if { [env_var_exists_and_non_empty FILL_CELLS] } {
  filler_placement $::env(FILL_CELLS)
  check_placement
}

# Report the changes and write the result
report_design_area
puts "ECO: $added cells added, $resized resized, $removed removed"
if { [llength $reroute] > 0 } {
  puts "ECO: [llength [lsort -unique $reroute]] nets routed again, $violations router violations left"
} else {
  puts "ECO: no net changed, so the router did not run"
}
eco_progress "done"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
