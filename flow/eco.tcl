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
set scales {}
if { [info exists ::env(ECO_CAP_SCALE)] } {
  foreach entry $::env(ECO_CAP_SCALE) {
    lassign [split $entry :] corner scale
    dict set scales $corner $scale
  }
}

proc extract_and_read { round } {
  global scales
  set nominal $::env(RESULTS_DIR)/6_0_eco_$round.spef
  extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
  write_spef $nominal
  foreach corner $::env(CORNERS) {
    set spef $nominal
    if { [dict exists $scales $corner] } {
      set file [open $spef]
      set text [read $file]
      close $file
      if { [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $scales $corner] PF" text] != 1 } {
        utl::error FLW 872 "$spef has no line *C_UNIT 1 PF to scale"
      }
      set spef $::env(RESULTS_DIR)/6_0_eco_${round}_$corner.spef
      set file [open $spef w]
      puts -nonewline $file $text
      close $file
      utl::info FLW 873 "ECO: $corner corner reads wire capacitance times [dict get $scales $corner]."
    }
    read_spef -corner $corner $spef
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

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

# The fill around a changed net goes before it is routed again: the box of its
# pins and wire, bloated by FILL_ECO_MARGIN, on each signal layer.
set dbu [$block getDbUnitsPerMicron]
set margin [expr { round($::env(FILL_ECO_MARGIN) * $dbu) }]
set signal_layers [lrange [fill_routing_layers] 0 [lsearch -exact [fill_routing_layers] $::env(MAX_ROUTING_LAYER)]]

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

# The router may also route again nets that nothing changed, to clear its
# violations, and take them into the fill. A net is known by every shape of its
# wire: a jog moved along the wire keeps its length and box, and its new
# segment then ran past fill that was never cleared (review F7).
proc wire_signatures { block } {
  set signatures {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net isSpecial] || $wire eq "NULL" } {
      continue
    }
    set signature {}
    $shapes begin $wire
    while { [$shapes next $shape] } {
      set layer [expr { [$shape isVia] ? [[$shape getTechVia] getName] : [[$shape getTechLayer] getName] }]
      lappend signature [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    dict set signatures [$net getName] $signature
  }
  return $signatures
}

proc changed_boxes { before } {
  set block [ord::get_db_block]
  set boxes {}
  dict for { name pins } [net_signatures $block] {
    if { ![dict exists $before $name] || [dict get $before $name] != $pins } {
      lappend boxes {*}[net_boxes [$block findNet $name]]
    }
  }
  return $boxes
}

# Cells over their capacitance limit on the filled database. The flow's
# repairs judged the limit without the fill, which adds about 3% of wire
# capacitance. The SRAM's A_DOUT pins are left out: its Liberty gives their
# limit as 6.4e-14 in a library whose unit is 1 pF, which no wire meets
# (review E5), and their nets are checked at sign-off and with the fill.
proc overloaded_cells { block } {
  with_output_to_variable report { report_check_types -max_capacitance -violators -digits 4 }
  set cells {}
  foreach line [split $report \n] {
    if { [regexp {^\s*$|^max capacitance$|^Pin\s+Limit\s+Cap\s+Slack$|^-+$} $line] } {
      continue
    }
    if { ![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $line -> inst_name pin_name] } {
      utl::error FLW 882 "unread line of the capacitance report: $line"
    }
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      utl::error FLW 883 "no cell $inst_name of the capacitance report"
    }
    if { ![[$inst getMaster] isBlock] } {
      lappend cells $inst
    }
  }
  return [lsort -unique $cells]
}

# Each such cell goes one size up in its family.
proc upsize_overloaded { block } {
  foreach inst [overloaded_cells $block] {
    set master [$inst getMaster]
    set larger {}
    if { [regexp {^(.+)_(\d+)$} [$master getName] -> family size] } {
      foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
          if { [regexp "^${family}_(\\d+)\$" [$candidate getName] -> other] && $other > $size } {
            lappend larger [list $other $candidate]
          }
        }
      }
    }
    if { ![llength $larger] } {
      utl::error FLW 884 "[$inst getName] ([$master getName]) is over its capacitance limit and has no larger size"
    }
    set next [lindex [lsort -integer -index 0 $larger] 0 1]
    utl::info FLW 885 "ECO: [$inst getName] [$master getName] -> [$next getName], over its capacitance limit."
    $inst swapMaster $next
  }
}

# Rounds of repair, each on the extraction of the filled database that the
# round before left. Nets that a round repairs are routed again and get their
# fill back, and that moves their slack, so a round follows until setup and
# hold are met there, or ECO_ROUNDS have run. Setup is repaired to
# ECO_SETUP_MARGIN and hold keeps a small margin.
set setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0 }]
extract_and_read 0
remove_fillers
for { set round 1 } { $round <= $::env(ECO_ROUNDS) } { incr round } {
  global_route -start_incremental
  set before [net_signatures $block]
  upsize_overloaded $block
  repair_timing -setup -setup_margin $setup_margin -verbose
  repair_timing -hold -hold_margin 0.03 -verbose
  detailed_placement
  check_placement -verbose

  set boxes [changed_boxes $before]
  set changed 0
  dict for { name pins } [net_signatures $block] {
    if { ![dict exists $before $name] || [dict get $before $name] != $pins } {
      set wire [[$block findNet $name] getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  utl::info FLW 871 "ECO round $round: $changed nets changed."
  utl::info FLW 874 "ECO round $round: [fill_clear $boxes] fill shapes cleared around them."
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

  # detailed routing of the changed nets, then antennas
  set wires [wire_signatures $block]
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt -verbose 1
  if { [check_antennas] } {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_route_drc.rpt -verbose 1
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

  # The fill goes again around the new wires, wherever the router took them,
  # and the holes are filled by the same rules, with the clock nets kept clear.
  set boxes [changed_boxes $before]
  set rerouted 0
  dict for { name wire } [wire_signatures $block] {
    if { ![dict exists $wires $name] || [dict get $wires $name] != $wire } {
      lappend boxes {*}[net_boxes [$block findNet $name]]
      incr rerouted
    }
  }
  utl::info FLW 877 "ECO round $round: $rerouted nets have new wires."
  utl::info FLW 875 "ECO round $round: [fill_clear $boxes] fill shapes cleared around the new wires."
  density_fill -rules $::env(FILL_CONFIG)
  source $flow_dir/fill.tcl

  extract_and_read $round
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set overloaded [llength [overloaded_cells $block]]
  utl::info FLW 876 [format "ECO round %d: setup %.3f ns, hold %.3f ns, %d cells over their capacitance limit on the filled database." \
    $round $setup $hold $overloaded]
  if { $setup >= 0 && $hold >= 0 && $overloaded == 0 } {
    break
  }
}

# filler cells and supplies, then the database that the final report reads
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The rounds' clearing boxes can miss fill beside a shape that a round added
# or moved, such as a hold buffer's pin or a rerouted port wire, which breaks
# the fill rules' space (M1Fil.c to M5Fil.c). Fill that close to other metal
# goes (review J3).
utl::info FLW 878 "ECO: [fill_space_clear $::env(FILL_CONFIG)] fill shapes cleared within the rules' space of other metal."
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
