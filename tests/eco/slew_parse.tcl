# Parse test of the repair stage's slew report reader
# Takes eco_slew_pins from flow/eco.tcl, stubs the report that it reads, and
# expects it to list the violating pin of a good report and to stop on a
# report line of another form.

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set f [open $root/flow/eco.tcl]
set text [read $f]
close $f
set start [string first "# List the pins over their slew limit" $text]
set end [string first "# Size up the driver of each pin" $text]
if { $start < 0 || $end < 0 } {
  puts "slew_parse: FAIL, eco_slew_pins not found in flow/eco.tcl"
  exit 1
}
eval [string range $text $start [expr { $end - 1 }]]

# Stub the report
set ::env(CORNERS) "slow fast"
set ::fake ""
set ::buffer ""
proc sta::redirect_string_begin { } { set ::buffer "" }
proc sta::redirect_string_end { } { return $::buffer }
proc report_check_types { args } { append ::buffer $::fake }

set good "max slew\n\nPin                                    Limit    Slew   Slack\n"
append good "------------------------------------------------------------\n"
append good "_126075_/A                            320.00  328.57   -8.57 (VIOLATED)\n\n"
set failed 0

set ::fake $good
if { [catch { eco_slew_pins } pins] || $pins ne "_126075_/A" } {
  puts "slew_parse: FAIL, a good report gave: $pins"
  set failed 1
} else {
  puts "slew_parse: a good report gives $pins"
}

set ::fake "${good}_126076_/A                            320.00  wrapped\n"
if { ![catch { eco_slew_pins } message] } {
  puts "slew_parse: FAIL, a report with a line of another form passed: $message"
  set failed 1
} elseif { ![string match "ECO: unparsed slew report line*" $message] } {
  puts "slew_parse: FAIL, a bad report stopped with another error: $message"
  set failed 1
} else {
  puts "slew_parse: a bad report stops: $message"
}

if { $failed } {
  exit 1
}
puts "slew_parse: PASS"
