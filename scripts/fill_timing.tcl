# Timing and electrical limits of one mode at one corner, on parasitics that carry the fill

foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)

source [file join [file dirname [info script]] annotation.tcl]
require_annotation $::env(LAYOUT_SPEF) $::env(LAYOUT_ODB)

# Port budgets count from the built tree, as at sign-off.
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

proc worst { delay } {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set slacks [lmap end $ends { get_property $end slack }]
  if { ![llength $slacks] } {
    error "no [dict get {max setup min hold} $delay] path"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc failing { delay } {
  llength [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.0]
}

set setup [worst max]
set hold [worst min]
set line [format "%s %s setup %.3f hold %.3f failing %d %d" $::env(MODE) $::env(CORNER) \
  $setup $hold [failing max] [failing min]]
set faults {}
if { $setup < 0 || $hold < 0 } {
  lappend faults "negative slack"
}

# Liberty and SDC limits
# The timer reports no slack where no pin carries a limit, which would pass
# unseen, so that stops the session.
set slew_limit [sta::max_slew_check_limit]
set cap_limit [sta::max_capacitance_check_limit]
if { $slew_limit <= 0 || $cap_limit <= 0 } {
  error "no max slew or max capacitance limit is set (slew $slew_limit, capacitance $cap_limit)"
}

# The sign-off's timer carries a slew along nets that set_case_analysis holds
# constant (test_mode and scan_en in func) and on through the gates that they
# feed, where this timer gives their drivers none. The case values of the ports
# are lifted while the slews are read, so that both judge the same edges, and
# set again for the clock pins and paths.
set held {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if { $value in {0 1} } {
    lappend held $port $value
    unset_case_analysis $port
  }
}
set slew_slack [sta::max_slew_check_slack]
set slew_over [sta::max_slew_violation_count]
with_output_to_variable slew_limits {
  report_check_types -max_slew -digits 4
  report_check_types -max_slew -violators -digits 4
}
# pin slews for the comparison with a plain timer session
if { [info exists ::env(SLEW_PINS)] && $::env(SLEW_PINS) ne "" } {
  source [file join [file dirname [info script]] slew_pins.tcl]
  write_slew_pins $::env(SLEW_PINS) $::env(SLEW_WORST) {}
}
foreach {port value} $held {
  set_case_analysis $value $port
}

set cap_slack [sta::max_capacitance_check_slack]
set cap_over [sta::max_capacitance_violation_count]
append line [format " slew_slack %.4f cap_slack %.4f over %d %d" $slew_slack $cap_slack $slew_over $cap_over]
if { $slew_over > 0 } {
  lappend faults "max slew exceeded at $slew_over pins"
}
if { $cap_over > 0 } {
  lappend faults "max capacitance exceeded at $cap_over pins"
}

# Clock pin slew, judged at one corner only
# CLOCK_SLEW_PS is empty at the other corners. A register pin that no clock
# reaches carries no clock slew, so it is counted as a fault of its own.
set clock_bar $::env(CLOCK_SLEW_PS)
set clock_lines {}
if { $clock_bar ne "" } {
  set clock_pins [all_registers -clock_pins]
  if { ![llength $clock_pins] } {
    error "no register clock pin found"
  }
  set clock_worst 0.0
  set clock_worst_pin none
  set clock_over 0
  set unclocked 0
  foreach pin $clock_pins {
    if { ![llength [get_property $pin clocks]] } {
      incr unclocked
      lappend clock_lines [format "%-70s no clock" [get_full_name $pin]]
      continue
    }
    set slew_ps [expr { [get_property $pin slew_max] * 1e3 }]
    if { $slew_ps > $clock_worst } {
      set clock_worst $slew_ps
      set clock_worst_pin [get_full_name $pin]
    }
    if { $slew_ps > $clock_bar } {
      incr clock_over
      lappend clock_lines [format "%-70s %.1f ps" [get_full_name $pin] $slew_ps]
    }
  }
  append line [format " clock_pin_slew_ps %.1f over %d" $clock_worst $clock_over]
  if { $clock_over > 0 } {
    lappend faults "clock pin slew over $clock_bar ps at $clock_over of [llength $clock_pins] pins"
  }
  if { $unclocked > 0 } {
    lappend faults "$unclocked register clock pins see no clock"
  }
}

set report [open $::env(TIMING_REPORT) w]
puts $report $line
puts $report ""
close $report
# Minimum pulse width is a figure here, not a check: the clocks run at 7.5 ns
# and slower, and the narrowest pulse the cells need is a few tenths of that.
with_output_to_variable limits {
  report_check_types -max_capacitance -digits 4
  report_check_types -max_capacitance -violators -digits 4
  report_check_types -min_pulse_width -digits 3
}
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3
}
set report [open $::env(TIMING_REPORT) a]
puts $report $slew_limits
puts $report $limits
if { $clock_bar ne "" } {
  puts $report [format "clock pin slew: worst %.1f ps at %s, %d of %d pins over %s ps" \
    $clock_worst $clock_worst_pin $clock_over [llength $clock_pins] $clock_bar]
  puts $report [join $clock_lines "\n"]
  puts $report ""
}
puts $report $paths
close $report

puts $line
if { [llength $faults] } {
  error "$::env(MODE) at $::env(CORNER): [join $faults {, }]"
}
