# Before clock tree synthesis

source $::env(PKTZ_FLOW)/util.tcl
source $::env(PKTZ_FLOW)/clock_util.tcl

# Take the SRAM clock pins off the tree
# The tree builder would put the SRAMs and every clock gate on a tree of
# their own, so the SRAMs are left out and hung on the register tree later.
set block [ord::get_db_block]
set ::pktz_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock [$inst findITerm clk]
  set net [$clock getNet]
  if {$net eq "NULL"} continue
  lappend ::pktz_sram_clocks [list [$inst getName] [lindex [pktz_clock_source $net] 0]]
  $clock disconnect
}
puts "Clock tree: [llength $::pktz_sram_clocks] SRAM clock pins taken off the tree"
