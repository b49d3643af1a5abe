# Narrow outline check

set root [file normalize [file join [file dirname [info script]] ..]]
set checks 0
set failures 0

proc report_check {name passed detail} {
  upvar #0 checks checks failures failures
  set verdict [expr {$passed ? "PASS" : "FAIL"}]
  incr checks
  if {!$passed} { incr failures }
  puts [format "%-28s %-4s %s" $name $verdict $detail]
}

# Stop with a failure when the check cannot run
proc cannot_run {reason} {
  puts "Narrow outline check: $reason"
  puts "Narrow outline check: FAIL, it cannot run"
  exit 1
}

# Read the outline settings of each revision
proc read_settings {paths} {
  set settings [dict create]
  foreach path $paths {
    if {![file exists $path]} { cannot_run "no settings file $path" }
    set file [open $path]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
      }
    }
    close $file
  }
  return $settings
}
set first_settings [read_settings [list $root/flow/config.mk]]
set narrow_settings [read_settings [list $root/flow/config.mk $root/flow/narrow.mk]]

# Load both routed blocks
foreach {label variable} {first PKTZ_FIRST_ODB narrow PKTZ_NARROW_ODB} {
  if {![info exists ::env($variable)]} { cannot_run "$variable names no $label outline database" }
  set path $::env($variable)
  if {![file isfile $path]} { cannot_run "no $label outline database at $path" }
  puts "Reading the $label outline from $path"
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} { cannot_run "cannot read $path: $message" }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { cannot_run "$path holds no block" }
  set block($label) [$chip getBlock]
}
set units [$block(first) getDbUnitsPerMicron]
if {[$block(narrow) getDbUnitsPerMicron] != $units} { cannot_run "the two databases differ in units" }

proc um {value} {
  return [expr {$value / double($::units)}]
}

# Move one west pin by a track for the bad-input case
if {[info exists ::env(PKTZ_FAULT)] && $::env(PKTZ_FAULT) eq "west-pin"} {
  set west_names {}
  foreach bterm [$block(narrow) getBTerms] {
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin ne "" && [[$bpin getBBox] xMin] <= [[$block(narrow) getDieArea] xMin]} { lappend west_names [$bterm getName] }
  }
  if {![llength $west_names]} { cannot_run "no west pin to move" }
  set victim [$block(narrow) findBTerm [lindex [lsort $west_names] 0]]
  set bpin [lindex [$victim getBPins] 0]
  set shapes {}
  foreach box [$bpin getBoxes] {
    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set layer [lindex $shapes 0 0]
  lassign [[$block(narrow) findTrackGrid $layer] getGridPatternY 0] origin count step
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $victim]
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    odb::dbBox_create $bpin $layer $x1 [expr {$y1 + $step}] $x2 [expr {$y2 + $step}]
  }
  $bpin setPlacementStatus PLACED
  puts [format "Fault: %s moved up one %s track, %.3f um" [$victim getName] [$layer getName] [um $step]]
}

# Outline of each revision at its set size
foreach label {first narrow} {
  set settings [set ${label}_settings]
  set die [$block($label) getDieArea]
  set width [dict get $settings OUTLINE_WIDTH]
  set height [dict get $settings OUTLINE_HEIGHT]
  set exact [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == round($width * $units) && [$die yMax] == round($height * $units)}]
  report_check "$label outline" $exact [format "%.3f x %.3f um (set %s x %s)" [um [$die xMax]] [um [$die yMax]] $width $height]
}
set first_width [dict get $first_settings OUTLINE_WIDTH]
set shift [expr {round(($first_width - [dict get $narrow_settings OUTLINE_WIDTH]) * $units)}]
puts [format "East edge moves in by %.3f um, %.2f%% of the first outline's width" [um $shift] [expr {100.0 * [um $shift] / $first_width}]]

# Signal pins of a block by name, with their side and shapes
proc block_pins {block} {
  set die [$block getDieArea]
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shapes {}
    set side none
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
      foreach shape [$bpin getBoxes] {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    dict set pins [$bterm getName] [list $side [lsort $shapes]]
  }
  return $pins
}
set first_pins [block_pins $block(first)]
set narrow_pins [block_pins $block(narrow)]
puts "Pins: [dict size $first_pins] signal pins in the first outline, [dict size $narrow_pins] in the narrow one"

# Sort the first outline's pins by side
foreach side {west east north south none inside} { set by_side($side) {} }
dict for {name entry} $first_pins { lappend by_side([lindex $entry 0]) $name }
set unplaced [concat $by_side(none) $by_side(inside)]
report_check "first outline pins" [expr {![llength $unplaced]}] [expr {[llength $unplaced] ? "off the edges: [lrange $unplaced 0 5]" : [format "%d west, %d east, %d north, %d south" [llength $by_side(west)] [llength $by_side(east)] [llength $by_side(north)] [llength $by_side(south)]]}]
set extra {}
dict for {name entry} $narrow_pins {
  if {![dict exists $first_pins $name]} { lappend extra $name }
}
report_check "same ports" [expr {![llength $extra] && [dict size $first_pins] == [dict size $narrow_pins]}] [expr {[llength $extra] ? "only in the narrow outline: [lrange $extra 0 5]" : "[dict size $narrow_pins] in both"}]

# North, south and west pins keep their shapes and coordinates
foreach side {west north south} {
  set moved {}
  foreach name $by_side($side) {
    if {![dict exists $narrow_pins $name] || [dict get $narrow_pins $name] ne [dict get $first_pins $name]} { lappend moved $name }
  }
  set count [llength $by_side($side)]
  report_check "$side pins" [expr {$count && ![llength $moved]}] [expr {!$count ? "no pins found" : [llength $moved] ? "[llength $moved] of $count differ, first [lindex $moved 0]" : "$count pins at the same shapes and coordinates"}]
}

# East pins move in with the edge and keep their layers and y
set moved {}
foreach name $by_side(east) {
  set wanted {}
  foreach shape [lindex [dict get $first_pins $name] 1] {
    lassign $shape layer x1 y1 x2 y2
    lappend wanted [list $layer [expr {$x1 - $shift}] $y1 [expr {$x2 - $shift}] $y2]
  }
  if {![dict exists $narrow_pins $name] || [dict get $narrow_pins $name] ne [list east [lsort $wanted]]} { lappend moved $name }
}
set count [llength $by_side(east)]
report_check "east pins" [expr {$count && ![llength $moved]}] [expr {!$count ? "no pins found" : [llength $moved] ? "[llength $moved] of $count not moved by [format %.3f [um $shift]] um, first [lindex $moved 0]" : [format "%d pins moved in by %.3f um at the same y" $count [um $shift]]}]

# East pins in the same order and spacing along the edge
foreach label {first narrow} {
  set along {}
  foreach name $by_side(east) {
    if {![dict exists [set ${label}_pins] $name]} continue
    set shapes [lindex [dict get [set ${label}_pins] $name] 1]
    lappend along [list [expr {([lindex $shapes 0 2] + [lindex $shapes 0 4]) / 2}] $name]
  }
  set along [lsort -integer -index 0 $along]
  set order($label) {}
  set spacing($label) {}
  set previous ""
  foreach entry $along {
    lassign $entry y name
    lappend order($label) $name
    if {$previous ne ""} { lappend spacing($label) [expr {$y - $previous}] }
    set previous $y
  }
}
report_check "east pin order" [expr {$count && $order(first) eq $order(narrow)}] [expr {$order(first) eq $order(narrow) ? "$count pins, south to north from [lindex $order(first) 0]" : "the order differs"}]
set pitches [join [lmap pitch [lsort -unique -integer $spacing(first)] {format %.3f [um $pitch]}] ", "]
set same [expr {$count > 1 && $spacing(first) eq $spacing(narrow)}]
report_check "east pin spacing" $same [expr {$same ? "equal between every pair, $pitches um" : "the spacing differs"}]

# Macros keep their place and orientation
proc block_macros {block} {
  set macros [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    dict set macros [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $macros
}
set first_macros [block_macros $block(first)]
set narrow_macros [block_macros $block(narrow)]
set moved {}
dict for {name place} $first_macros {
  if {![dict exists $narrow_macros $name] || [dict get $narrow_macros $name] ne $place} { lappend moved $name }
}
set count [dict size $first_macros]
set same [expr {$count && ![llength $moved] && $count == [dict size $narrow_macros]}]
report_check "macros" $same [expr {!$count ? "no macros found" : [llength $moved] ? "[llength $moved] of $count moved or turned, first [lindex $moved 0]" : "$count macros at the same place and orientation"}]

if {$failures} {
  puts "Narrow outline check: FAIL, $failures of $checks checks failed"
  exit 1
}
puts "Narrow outline check: PASS"
exit 0
