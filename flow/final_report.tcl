# Figures of the routed layout, in 6_summary.rpt beside the final report

set summary $::env(REPORTS_DIR)/6_summary.rpt
set file [open $summary w]
puts $file "rast routed layout"
close $file

proc summary_line { text } {
  set file [open $::env(REPORTS_DIR)/6_summary.rpt a]
  puts $file $text
  close $file
}

# Sum of the negative slacks and the worst slack of one corner and check type.
proc corner_slack { corner check } {
  set failing [find_timing_paths -path_delay $check -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr { $total + [get_property $path slack] }]
  }
  set worst [lindex [lsort -real [lmap path [find_timing_paths -path_delay $check -corner $corner \
    -group_path_count 1] { get_property $path slack }]] 0]
  return [format "worst %.3f ns, total %.3f ns, %d endpoints failing" $worst $total [llength $failing]]
}

# timing by corner
foreach corner $::env(CORNERS) {
  summary_line "setup $corner: [corner_slack $corner max]"
  summary_line "hold $corner: [corner_slack $corner min]"
}

# clock latency and skew by corner
foreach corner $::env(CORNERS) {
  summary_line "clock tree $corner:"
  sta::redirect_file_append_begin $summary
  report_clock_latency -corner $corner -digits 3
  sta::redirect_file_end
}

# area and wires
sta::redirect_file_append_begin $summary
report_design_area
sta::redirect_file_end
set length 0
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if { [$net getSigType] ni {POWER GROUND} && $wire != "NULL" } {
    set length [expr { $length + [$wire getLength] }]
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
summary_line [format "signal wire length: %.0f um" [expr { double($length) / $dbu }]]

# What the routers left: the global router's overflow after its last repair,
# and the detailed router's violations. An ECO run has reports of its own.
proc report_lines { path pattern } {
  if { ![file exists $path] } {
    return {}
  }
  set file [open $path]
  set lines [lsearch -all -inline -regexp [split [read $file] "\n"] $pattern]
  close $file
  return $lines
}
set congestion $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
set violations $::env(REPORTS_DIR)/5_route_drc.rpt
if { [file exists $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt] } {
  set congestion $::env(REPORTS_DIR)/6_0_eco_congestion.rpt
  set violations $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt
}
set overflow 0
foreach line [report_lines $congestion {congestion:\d+}] {
  regexp {congestion:(\d+)} $line -> tracks
  incr overflow $tracks
}
summary_line "global route overflow: $overflow tracks"
summary_line "router violations: [llength [report_lines $violations {^violation type}]]"
