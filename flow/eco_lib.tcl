# Repair after routing: procedures shared by its sessions
# flow/eco.tcl repairs and writes the block with the changed nets unrouted;
# each round of flow/eco_round.tcl routes the nets without wiring, each
# flow/eco_check.tcl runs the router's checker on the result, and
# flow/eco_final.tcl fills the rows and writes 5_4_eco.odb. Every router
# call and every check runs in a session of its own: the router keeps its
# own copy of the block from its first call and only updates it on a later
# one (TritonRoute::initDesign, io::Parser::updateDesign), which did not
# follow the held nets' special wiring. In the first run of 4f4eb5d, whose
# rounds shared one session, the second round routed 65 held nets again,
# took 18 minutes for 142 nets and left the first round's 15 markers.

# The stage's state between sessions: the nets routed here, the areas whose
# held nets the next round routes too, the nets that it must route again,
# and the cells that the repair changed
set eco_state_file $::env(RESULTS_DIR)/5_4_eco_state.tcl
proc eco_save_state { } {
  global eco_state eco_state_file reroute release_boxes pending
  set eco_state(reroute) [lsort -unique [lmap net $reroute { $net getName }]]
  set eco_state(release_boxes) $release_boxes
  set eco_state(pending) [lsort -unique $pending]
  set file [open $eco_state_file.tmp w]
  foreach key [lsort [array names eco_state]] {
    puts $file [list set eco_state($key) $eco_state($key)]
  }
  close $file
  file rename -force $eco_state_file.tmp $eco_state_file
}
proc eco_load_state { } {
  global eco_state eco_state_file block reroute release_boxes pending
  uplevel #0 [list source $eco_state_file]
  set reroute {}
  foreach name $eco_state(reroute) {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "ECO: the stage's state names net $name, which the block does not have"
    }
    lappend reroute $net
  }
  set release_boxes $eco_state(release_boxes)
  set pending $eco_state(pending)
}

# Write one figure for the stage's loop to read
proc eco_status { name value } {
  set file [open $::env(RESULTS_DIR)/5_4_eco_$name.status w]
  puts $file $value
  close $file
}

# Print the time and peak memory so far
proc eco_progress { message } {
  set status [open /proc/self/status]
  regexp {VmHWM:\s+([0-9]+)} [read $status] -> peak
  close $status
  puts [format "ECO: %s (%.1f min, peak %.1f GB)" $message \
    [expr { ([clock seconds] - $::eco_start) / 60.0 }] [expr { $peak / 1048576.0 }]]
}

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

# A net's wiring as a list of steps for eco_wire_write
# The wire's own entries, read with dbWireDecoder; a patch (RECT) is read
# from the entry's four offsets, and a non-default rule (the clock nets')
# goes with the path that it follows.
proc eco_wire_read { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while { 1 } {
    set op [$decoder next]
    set id [$decoder getJunctionId]
    switch $op {
      0 { lappend steps [list path [$decoder getLayer]] }
      1 { lappend steps [list junction [$decoder getJunctionValue]] }
      2 { lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer]] }
      4 { lappend steps [list point $id {*}[$decoder getPoint]] }
      5 { lappend steps [list point_ext $id {*}[$decoder getPoint_ext]] }
      6 { lappend steps [list via $id [$decoder getVia]] }
      7 { lappend steps [list tech_via $id [$decoder getTechVia]] }
      8 { lappend steps [list rect {*}[lmap k {0 1 2 3} { $wire getData [expr { $id + $k }] }]] }
      9 { lappend steps [list iterm [$decoder getITerm]] }
      10 { lappend steps [list bterm [$decoder getBTerm]] }
      11 {
        # A non-default rule belongs to the path before it
        set last [lindex $steps end]
        if { [lindex $last 0] ni {path junction short} } {
          error "ECO: a wiring rule of net [[$wire getNet] getName] follows no path"
        }
        lset steps end [list [lindex $last 0]_rule {*}[lrange $last 1 end] [$decoder getRule]]
      }
      12 { break }
      default { error "ECO: net [[$wire getNet] getName] has wiring entry $op, which the stage does not copy" }
    }
  }
  return $steps
}

# Write a net's wiring from eco_wire_read's steps, every path of one type
proc eco_wire_write { net steps type } {
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  array set ids {}
  foreach step $steps {
    lassign $step kind a b c d
    switch $kind {
      path { $encoder newPath $a $type }
      junction { $encoder newPath $ids($a) $type }
      short { $encoder newPathShort $ids($a) $b $type }
      path_rule { $encoder newPath $a $type $b }
      junction_rule { $encoder newPath $ids($a) $type $b }
      short_rule { $encoder newPathShort $ids($a) $b $type $c }
      point { set ids($a) [$encoder addPoint $b $c] }
      point_ext { set ids($a) [$encoder addPoint $b $c $d] }
      via { set ids($a) [$encoder addVia $b] }
      tech_via { set ids($a) [$encoder addTechVia $b] }
      rect { $encoder addRect $a $b $c $d }
      iterm { $encoder addITerm $a }
      bterm { $encoder addBTerm $a }
    }
  }
  $encoder end
  return $wire
}

# A routed net's shapes for special wiring (vias and boxes), their extents
# by layer (a via's on its bottom layer), and the number of patches among them
proc eco_wire_shapes { wire } {
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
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
  set count 0
  foreach patch [eco_wire_patches $wire] {
    lappend shapes [list box {*}$patch]
    lappend extents $patch
    incr count
  }
  return [list $shapes $extents $count]
}

proc eco_hold_nets { } {
  global block reroute held release_boxes
  # Index the release areas by 2 um tiles, widened by their margins: a
  # changed cell's by PKTZ_ECO_RELEASE_MARGIN on M1 to M3, a marker's by
  # PKTZ_ECO_MARKER_MARGIN on its layer and the layers next to it, and a
  # marker of the router's checker by PKTZ_ECO_CHECK_MARGIN
  set margins [dict create cell [$block micronsToDbu $::env(PKTZ_ECO_RELEASE_MARGIN)] \
    marker [$block micronsToDbu $::env(PKTZ_ECO_MARKER_MARGIN)] \
    check [$block micronsToDbu $::env(PKTZ_ECO_CHECK_MARGIN)]]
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
  set fixed 0
  set boxes 0
  set patches 0

  # First pass: route again every net with wiring in a release area
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" || [dict size $tiles] == 0 } {
      continue
    }
    lassign [eco_wire_shapes $wire] shapes extents
    set blocking 0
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
    if { $blocking } {
      odb::dbWire_destroy $wire
      lappend reroute $net
      incr released
    }
  }

  # Tiles where the router will lay wires, by routing level: the route
  # guides of every net to route, those freed above included, on the guide's
  # level and the levels next to it, and the release areas on every level.
  # In the first run of 5f6d83e only the changed nets' guides counted, and
  # all 237 corner spacing markers that its check found after round 1 were
  # on nets freed near the new cells, whose wires had run past special
  # wiring.
  set near {}
  if { $::env(PKTZ_ECO_HOLD_FIXED) } {
    foreach net $reroute {
      if { [$net getWire] ne "NULL" } {
        continue
      }
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set level [[$guide getLayer] getRoutingLevel]
        for {set i [expr { [$box xMin] / $tile }]} {$i <= [$box xMax] / $tile} {incr i} {
          for {set j [expr { [$box yMin] / $tile }]} {$j <= [$box yMax] / $tile} {incr j} {
            foreach l [list [expr { $level - 1 }] $level [expr { $level + 1 }]] {
              dict set near $i,$j,$l 1
            }
          }
        }
      }
    }
    foreach key [dict keys $tiles] {
      foreach l {1 2 3 4 5 6 7 8 9} {
        dict set near $key,$l 1
      }
    }
  }

  # Second pass: hold every other routed net
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    lassign [eco_wire_shapes $wire] shapes extents count
    incr patches $count
    # A held net with wiring in a tile where the router will work stays an
    # ordinary net, with a copy of its wiring marked FIXED, which the router
    # keeps as it is and checks its new wires against with every rule. The
    # router does not hold its new wires to corner spacing against special
    # wiring: 426 of the 550 checker markers on nets routed again after
    # round 2 of the first run of 69dce71 were corner spacing against a held
    # net. With the held nets near 51 of those nets kept FIXED, a trial left
    # no corner spacing marker on them.
    set is_near 0
    if { [dict size $near] > 0 } {
      foreach extent $extents {
        lassign $extent layer x1 y1 x2 y2
        set level [$layer getRoutingLevel]
        for {set i [expr { $x1 / $tile }]} {$i <= $x2 / $tile && !$is_near} {incr i} {
          for {set j [expr { $y1 / $tile }]} {$j <= $y2 / $tile && !$is_near} {incr j} {
            if { [dict exists $near $i,$j,$level] } {
              set is_near 1
            }
          }
        }
        if { $is_near } {
          break
        }
      }
    }
    if { $is_near } {
      set digest [eco_wire_digest $wire]
      set steps [eco_wire_read $wire]
      $wire detach
      set copy [eco_wire_write $net $steps FIXED]
      lappend held [list $net $wire $digest {} [eco_wire_digest $copy]]
      incr fixed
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
    # The router stops on a special net with route guides (DRT-0153), so
    # the guides are kept here and come back with the net's wiring: a net
    # held in one round can be sent back to the next, and the router leaves
    # a net without guides unrouted and says nothing (862 of 3,227 nets had
    # no wiring after round 5 of the first run of 4c2866c)
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    lappend held [list $net $wire [eco_wire_digest $wire] $guides {}]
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
  puts "ECO: [expr { [llength $held] - $fixed }] routed nets held as $boxes special shapes\
    ($patches of them the router's patches), $fixed near the nets to route held as FIXED\
    wiring, $points access points dropped"
}

# Give the held nets back their own wiring alone, unchanged
# A held net can come back with wiring of the router's too (one net in round
# 2 of run r17, whose held nets had lost their guides in round 1): the
# router's part goes and the held wiring alone comes back.
proc eco_release_nets { } {
  global held
  set changed 0
  set extra 0
  set guides 0
  foreach item $held {
    lassign $item net wire digest saved copy
    if { $copy ne "" } {
      # A net held as FIXED wiring: its copy must come back unchanged
      set now [$net getWire]
      if { $now eq "NULL" || [eco_wire_digest $now] ne $copy } {
        incr changed
        puts "ECO: held net [$net getName] changed its FIXED wiring in the router"
      }
      if { $now ne "NULL" } {
        odb::dbWire_destroy $now
      }
      $wire attach $net
      if { [eco_wire_digest $wire] ne $digest } {
        incr changed
        puts "ECO: held net [$net getName] changed its wiring"
      }
      continue
    }
    $net destroySWires
    $net clearSpecial
    foreach entry $saved {
      lassign $entry layer via x1 y1 x2 y2 congested term jumper
      set rect [odb::new_Rect $x1 $y1 $x2 $y2]
      set guide [odb::dbGuide_create $net $layer $via $rect $congested]
      odb::delete_Rect $rect
      $guide setIsConnectedToTerm $term
      $guide setIsJumper $jumper
      incr guides
    }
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
  puts "ECO: [llength $held] held nets released with their wiring unchanged and\
    their $guides route guides, $extra with the router's wiring dropped"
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
proc eco_marker_area { line { kind marker } } {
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
  lappend release_boxes [list {*}[lmap value [list $x1 $y1 $x2 $y2] { $block micronsToDbu $value }] $kind $names]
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
      # The report names nets as the block does, escapes and all
      set nets [lmap {match name} [regexp -all -inline {net:(\S+)} [lindex $lines [expr { $i + 1 }]]] {
        set name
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
        eco_marker_area [lindex $lines [expr { $i + 2 }]] check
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
