# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Collect plain flops outside the synchronizers
set swap {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} continue
  # Synchronizer stages stay plain flops
  if {[regexp $::env(SCAN_EXCLUDE) [$inst getName]]} {
    lappend kept [$inst getName]
  } else {
    lappend swap [list $inst SDFHx${drive}_ASAP7_75t_$vt]
  }
}
puts "Scan: [llength $swap] flops to replace, [llength $kept] synchronizer flops kept"
foreach name $kept { puts "Scan: kept $name" }

# Replace each flop by a scan flop of the same drive and threshold
# The scan flop has more pins than the plain one, so swapMaster refuses it.
# Each flop is rebuilt under its own name with its nets reconnected.
foreach entry $swap {
  lassign $entry inst master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "Scan: no master $master_name" }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] || $net ne "NULL" && [$iterm isOutputSignal]} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en_net
}
puts "Scan: replaced [llength $swap] flops"
