# Clock arrival reports

if {[info commands ::clock_arrival::at_vertex] eq ""} { source /opt/signoff/sdc.tcl }
source $::env(PKTZ_FLOW)/util.tcl
source $::env(PKTZ_FLOW)/clock_util.tcl
source $::env(PKTZ_FLOW)/scan_reorder.tcl

# SRAM clock against its input registers at each corner
proc pktz_report_sram_clocks {} {
  sta::worst_slack_cmd max
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set inputs {}
    foreach pin [get_pins -of_objects [sta::find_instance $name]] {
      if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "clk"} { lappend inputs $pin }
    }
    set registers {}
    foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
      set register [sta::sta_to_db_inst $cell]
      if {[pktz_is_flop [$register getMaster]]} { lappend registers "[$register getName]/CLK" }
    }
    set line [format "SRAM clock: %-36s %3d input registers" $name [llength $registers]]
    foreach corner $::env(CORNERS) {
      set times {}
      foreach pin $registers { lappend times [pktz_clock_arrival $pin $corner] }
      set times [lsort -real $times]
      set macro [pktz_clock_arrival $name/clk $corner]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      append line [format ", %s %6.1f ps (%+6.1f to earliest, %+6.1f to mean)" $corner $macro \
        [expr {$macro - [lindex $times 0]}] [expr {$macro - $mean}]]
    }
    puts $line
  }
}

# Chain ends against the mean arrival of their clock at each corner
proc pktz_report_chain_ends {} {
  set block [ord::get_db_block]
  set latencies [dict create]
  foreach clock [sta::all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    dict set latencies $name $pins
    dict for {corner time} $means { set mean($name,$corner) [expr {$time * 1e12}] }
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_(in|out)\[} $name]} continue
    set net [$bterm getNet]
    set pin ""
    if {[string match scan_in* $name]} {
      foreach entry [pktz_scan_reach $net 0] {
        lassign $entry kind term
        if {$kind eq "si"} { set pin "[[$term getInst] getName]/CLK" }
      }
    } else {
      for {set depth 0} {$depth < 32 && $pin eq ""} {incr depth} {
        set driver [[$net getFirstOutput] getInst]
        if {[pktz_is_flop [$driver getMaster]]} {
          set pin "[$driver getName]/CLK"
        } elseif {[pktz_is_buffer [$driver getMaster]]} {
          set net [[$driver findITerm A] getNet]
        } else {
          break
        }
      }
    }
    if {$pin eq ""} {
      puts "Chain end: $name, WARNING: no register found through 32 buffers, not reported"
      continue
    }
    set object [get_pins $pin]
    set clock ""
    dict for {name_of_clock pins} $latencies { if {[dict exists $pins $object]} { set clock $name_of_clock } }
    if {$clock eq ""} { error "Chain ends: $pin is no register clock pin" }
    set line [format "Chain end: %-12s %-56s" $name [lindex [split $pin /] 0]]
    foreach corner $::env(CORNERS) {
      set time [pktz_clock_arrival $pin $corner]
      append line [format " %s %6.1f ps (%+5.1f to the mean of %s)" $corner $time [expr {$time - $mean($clock,$corner)}] $clock]
    }
    puts $line
  }
}
