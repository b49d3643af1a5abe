# Constraints read-back

# Link the netlist to this corner's libraries
# The kit's libraries give some output pins timing groups (1212), which
# says nothing about the hand-off.
suppress_msg 1212
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_BLOCK)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# Read the parasitics and find loaded nets without them
read_spef $::env(HANDOFF_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set bare 0
foreach line [split $report \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    puts "sdc: unannotated driver $name is not found"
    incr bare
    continue
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    puts "sdc: net [get_full_name $net] has a load and no parasitics"
    incr bare
  }
}
if {$bare} {
  error "$bare loaded nets have no parasitics in $::env(HANDOFF_SPEF)"
}
puts "sdc: every loaded net of [llength [get_nets *]] is annotated"

# Read the constraints and time the block as sign-off does
# A mode that holds a clock or a path still leaves its endpoints to another
# mode, so unconstrained endpoints are left to sign-off, which judges the
# modes together.
read_sdc $::env(HANDOFF_SDC)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
check_setup -no_input_delay -no_clock -multiple_clock -loops -generated_clocks
set setup [expr {[sta::worst_slack_cmd max] / 1e-12}]
set hold [expr {[sta::worst_slack_cmd min] / 1e-12}]
puts [format "sdc: %s at %s, worst setup slack %.1f ps, worst hold slack %.1f ps" $mode [string toupper $corner] $setup $hold]
set figures [open $::env(HANDOFF_CHECK_DIR)/slack_${mode}_$corner.txt w]
puts $figures [format "%s %s %.1f %.1f" $mode $corner $setup $hold]
close $figures
puts "sdc: passed"
