# Trial route of a small top to the pins of the block's abstract
read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)
read_def $::env(TOP_DEF)

# The block is placed on a multiple of both pitches, so these tracks meet its
# pins as the block's own tracks do.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# Signals stay on Metal2 to Metal5, so TopMetal1 and TopMetal2 carry no wire.
set_routing_layers -signal Metal2-Metal5

# global route
# The router writes its reports only where there is overflow or a violation,
# so an empty file stands for none. Stale reports are removed first.
set congestion_report $::env(CONGESTION_REPORT)
file delete -force $congestion_report $::env(DRC_REPORT) $::env(ROUTED_DEF)
global_route -allow_congestion -congestion_report_file $congestion_report
if { ![file exists $congestion_report] } {
  close [open $congestion_report w]
}

# detailed route
set drc_report $::env(DRC_REPORT)
detailed_route -output_drc $drc_report
if { ![file exists $drc_report] } {
  close [open $drc_report w]
}

write_def $::env(ROUTED_DEF)
