# Setup and hold of one mode at one corner, on parasitics that carry the fill
#
# Writes a summary line (mode, corner, worst setup and hold slack, failing
# endpoints) and the worst paths. The session fails where a slack is
# negative, or where the parasitics do not cover the layout.

foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)

with_output_to_variable annotation { report_parasitic_annotation }
if { ![regexp {Found 0 partially unannotated drivers} $annotation] } {
  error "$::env(LAYOUT_SPEF) does not cover $::env(LAYOUT_ODB): $annotation"
}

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

set report [open $::env(TIMING_REPORT) w]
puts $report $line
puts $report ""
close $report
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3
}
set report [open $::env(TIMING_REPORT) a]
puts $report $paths
close $report

puts $line
if { $setup < 0 || $hold < 0 } {
  error "negative slack in $::env(MODE) at $::env(CORNER)"
}
