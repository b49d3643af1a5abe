# PKTZ flow procedures

proc pktz_um {value} {
  return [ord::dbu_to_microns $value]
}

proc pktz_dbu {value} {
  return [ord::microns_to_dbu $value]
}

# Bus bits of each base name, in name order then index order
proc pktz_ports {block bases} {
  set ports {}
  foreach base $bases {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list -1 $name]
      } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> stem index] && $stem eq $base} {
        lappend bits [list $index $name]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

proc pktz_is_buffer {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc pktz_is_flop {master} {
  return [regexp {^(SDFH|DFFHQN|DFFHQ)} [$master getName]]
}

# Flop reached from a net through buffers and inverters
proc pktz_flop_after {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[pktz_is_flop $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[pktz_is_buffer $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { set next [$out getNet] }
        }
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

# Flop that drives a net through buffers and inverters
proc pktz_flop_before {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [$driver getMaster]
    if {[pktz_is_flop $master]} { return $driver }
    if {![pktz_is_buffer $master]} { return "" }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "" || $net eq "NULL"} { return "" }
  }
  return ""
}

# Clock port that reaches a register clock pin through buffers and gates
proc pktz_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Free site of a row nearest to x (dbu) for a cell of the given width
proc pktz_free_x {row_key x width} {
  upvar #0 ::pktz_row_used used
  set site [pktz_dbu 0.054]
  set taken {}
  if {[info exists used($row_key)]} { set taken $used($row_key) }
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
      set clear 1
      foreach span $taken {
        lassign $span left right
        if {$candidate < $right && $candidate + $width > $left} { set clear 0; break }
      }
      if {$clear} {
        lappend used($row_key) [list $candidate [expr {$candidate + $width}]]
        return $candidate
      }
    }
  }
  error "no free site near [pktz_um $x] in row $row_key"
}

# Mark fixed cells of the rows as taken
proc pktz_collect_fixed {block} {
  upvar #0 ::pktz_row_used used
  array unset used
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend used([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}
