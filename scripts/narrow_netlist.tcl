# Narrow outline netlist

set database $::env(PKTZ_ODB)
puts "Netlist: reading $database"
read_db $database
set block [ord::get_db_block]

# Count the registers and macros to compare at the end
proc netlist_counts {block} {
  set flops 0
  set scan 0
  set macros 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { incr macros }
    if {[regexp {^(SDFH|DFFHQ)} $name]} { incr flops }
    if {[string match SDFH* $name]} { incr scan }
  }
  return [list $flops $scan $macros]
}
set before [netlist_counts $block]
puts "Netlist: [llength [$block getInsts]] instances, [lindex $before 0] flops ([lindex $before 1] scan), [lindex $before 2] macros"

# Remove fill, taps and decaps
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} \
      || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    odb::dbInst_destroy $inst
    incr physical
  }
}
puts "Netlist: $physical fill, tap and decap cells removed"

# Remove every buffer and join the nets on either side
# The clock tree, the port buffers and the repairs' buffers all go, since
# they were sized and placed for the first outline. The narrow flow adds its
# own. The joined net keeps the name of a port on it, so every port keeps
# its net's name in the written netlist.
set removed 0
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
  }
  if {$output eq "NULL"} {
    odb::dbInst_destroy $inst
    incr removed
    continue
  }
  if {$input eq "NULL" || ([llength [$input getBTerms]] && [llength [$output getBTerms]])} {
    lappend kept [$inst getName]
    continue
  }
  if {[llength [$output getBTerms]]} {
    set survivor $output
    set joined $input
  } else {
    set survivor $input
    set joined $output
  }
  odb::dbInst_destroy $inst
  foreach iterm [$joined getITerms] {
    $iterm disconnect
    $iterm connect $survivor
  }
  odb::dbNet_destroy $joined
  incr removed
}
puts "Netlist: $removed buffers removed, [llength $kept] kept"
foreach name $kept { puts "Netlist: kept buffer $name, between two ports or with no input" }

# Remove the nets left without a connection
set empty 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "Netlist: $empty empty nets removed"

# Compare the registers and macros, then write the netlist
set after [netlist_counts $block]
if {$after ne $before} { error "Netlist: flops, scan flops and macros went from $before to $after" }
set netlist $::env(PKTZ_NETLIST)
write_verilog $netlist
puts "Netlist: [llength [$block getInsts]] instances, [lindex $after 0] flops ([lindex $after 1] scan), [lindex $after 2] macros written to $netlist"
