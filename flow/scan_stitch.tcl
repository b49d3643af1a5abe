# Scan chain stitching

set block [ord::get_db_block]

# Group the scan flops by clock domain
array unset domain_flops
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [pktz_clock_root [$inst findITerm CLK]]
  if {$root eq ""} { error "Scan: no clock port reaches [$inst getName]" }
  lappend domain_flops($root) $inst
}
foreach root [array names domain_flops] {
  puts "Scan: [llength $domain_flops($root)] flops on $root"
}

# Net that a scan input port reaches, after its port buffer
# The flow buffers only the inputs that the netlist reads, so an unread scan
# input gets its buffer here, beside its pin. Without it sign-off's port
# buffer check failed on scan_in[7] and scan_in[14] in run r08.
proc pktz_scan_head {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [pktz_is_buffer [$inst getMaster]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          if {[$out getNet] eq "NULL"} {
            set buffered [odb::dbNet_create $block "${port}_buffered"]
            $out connect $buffered
          }
          return [$out getNet]
        }
      }
    }
  }

  # Add the port buffer
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set buffered [odb::dbNet_create $block "${port}_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Scan: $port buffered by [$buffer getName]"
  return $buffered
}

# Drive a scan output port from the chain end, dropping its tie cell
proc pktz_scan_tail {block port net} {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set driver ""
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
    set tie_net $old
  }
  if {$tie_net eq "NULL"} return
  foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $tie_net
      return
    }
  }
}

# Stitch each domain into its chains by location
# Flops are cut into vertical slabs of equal count, and each slab is walked
# in 5.4 um strips from south to north, alternating direction.
set chain 0
set strip [pktz_dbu 5.4]
foreach {root count} $::env(SCAN_CHAINS) {
  if {![info exists domain_flops($root)]} { error "Scan: no flops on $root" }
  set located {}
  foreach inst $domain_flops($root) {
    set box [$inst getBBox]
    lappend located [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set located [lsort -integer -index 0 $located]
  set total [llength $located]
  for {set slab 0} {$slab < $count} {incr slab} {
    set first [expr {$slab * $total / $count}]
    set last [expr {($slab + 1) * $total / $count - 1}]
    set walk {}
    foreach entry [lrange $located $first $last] {
      lassign $entry x y inst
      set band [expr {$y / $strip}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend walk [list $band $along $inst]
    }
    set walk [lsort -integer -index 1 $walk]
    set walk [lsort -integer -index 0 $walk]
    set net [pktz_scan_head $block "scan_in\[$chain\]"]
    foreach entry $walk {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        $output connect $net
      }
    }
    pktz_scan_tail $block "scan_out\[$chain\]" $net
    puts "Scan: chain $chain on $root, [llength $walk] flops"
    incr chain
  }
}
set ports [llength [pktz_ports $block scan_in]]
if {$chain != $ports} { error "Scan: $chain chains stitched for $ports scan ports" }
