# ECO on the routed layout: repair of the last setup and hold misses
#
# It reads the routed and filled database of the base run and writes
# 6_1_fill.odb of its own variant, from which the flow's final report and GDS
# are made as usual. The extraction sees the fill; fill goes only where nets
# are routed again, and is put back there afterwards.

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source $flow_dir/fill_util.tcl
load_design ../$::env(ECO_SOURCE)/6_final.odb ../$::env(ECO_SOURCE)/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics of the routed wires. The extraction rules are nominal, and
# sign-off scales the wire capacitance by corner (1.12 slow, 0.88 fast).
# ECO_CAP_SCALE (CORNER:SCALE ...) gives a corner's SPEF the same scale; a
# corner that it leaves out reads the nominal SPEF.
foreach { layer ohms } $::env(ECO_CUT_RESISTANCE) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco.spef
set scales {}
if { [info exists ::env(ECO_CAP_SCALE)] } {
  foreach entry $::env(ECO_CAP_SCALE) {
    lassign [split $entry :] corner scale
    dict set scales $corner $scale
  }
}
foreach corner $::env(CORNERS) {
  set spef $::env(RESULTS_DIR)/6_0_eco.spef
  if { [dict exists $scales $corner] } {
    set file [open $spef]
    set text [read $file]
    close $file
    if { [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $scales $corner] PF" text] != 1 } {
      utl::error FLW 872 "$spef has no line *C_UNIT 1 PF to scale"
    }
    set spef $::env(RESULTS_DIR)/6_0_eco_$corner.spef
    set file [open $spef w]
    puts -nonewline $file $text
    close $file
    utl::info FLW 873 "ECO: $corner corner reads wire capacitance times [dict get $scales $corner]."
  }
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Each net is known by its pins and by the place of their cells, so that a
# net that repair or legalization touches shows as changed.
proc net_signatures { block } {
  set signatures {}
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# repair in an incremental routing session
remove_fillers
global_route -start_incremental
set before [net_signatures $block]

# Misses of setup and hold are repaired to zero slack, or to ECO_SETUP_MARGIN
# for setup, and hold keeps a small margin for the parasitics of sign-off,
# which are extracted once more.
set setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0 }]
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin 0.03 -verbose
detailed_placement
check_placement -verbose

# Wires of changed nets go, so that the router draws them anew, and so does
# the fill around their pins and old wires, on the layers they may use.
set dbu [$block getDbUnitsPerMicron]
set margin [expr { round($::env(FILL_ECO_MARGIN) * $dbu) }]
set signal_layers [lrange [fill_routing_layers] 0 [lsearch -exact [fill_routing_layers] $::env(MAX_ROUTING_LAYER)]]

# net_boxes NET gives the box of its pins and wire, bloated by the margin, on each signal layer.
proc net_boxes { net } {
  global margin signal_layers
  set boxes {}
  set x0 {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend x0 [$box xMin] ; lappend y0 [$box yMin] ; lappend x1 [$box xMax] ; lappend y1 [$box yMax]
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set box [$wire getBBox]
    lappend x0 [$box xMin] ; lappend y0 [$box yMin] ; lappend x1 [$box xMax] ; lappend y1 [$box yMax]
  }
  if { ![llength $x0] } {
    return {}
  }
  foreach layer $signal_layers {
    lappend boxes [list $layer [expr { [tcl::mathfunc::min {*}$x0] - $margin }] [expr { [tcl::mathfunc::min {*}$y0] - $margin }] \
      [expr { [tcl::mathfunc::max {*}$x1] + $margin }] [expr { [tcl::mathfunc::max {*}$y1] + $margin }]]
  }
  return $boxes
}

set changed {}
set boxes {}
dict for { name pins } [net_signatures $block] {
  if { ![dict exists $before $name] || [dict get $before $name] != $pins } {
    set net [$block findNet $name]
    lappend boxes {*}[net_boxes $net]
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    lappend changed $net
  }
}
utl::info FLW 871 "ECO: [llength $changed] nets changed."
utl::info FLW 874 "ECO: [fill_clear $boxes] fill shapes cleared around them."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

# detailed routing of the changed nets, then antennas
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt -verbose 1
if { [check_antennas] } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# The fill goes again around the new wires, wherever the router took them, and
# the holes are filled by the same rules, with the clock nets kept clear.
set boxes {}
dict for { name pins } [net_signatures $block] {
  if { ![dict exists $before $name] || [dict get $before $name] != $pins } {
    lappend boxes {*}[net_boxes [$block findNet $name]]
  }
}
utl::info FLW 875 "ECO: [fill_clear $boxes] fill shapes cleared around the new wires."
density_fill -rules $::env(FILL_CONFIG)
source $flow_dir/fill_clearance.tcl

# filler cells and supplies, then the database that the final report reads
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
