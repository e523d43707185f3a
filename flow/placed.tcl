# Placed layout: timing repair, checks that stop the flow, then DEF and netlist

# port buffers beside their pins
# The block's timing model ends an output's arc at the driver of the port, so
# the wire from a distant driver to its pin was missing from the model (0.35 ns
# on frag_data, 0.8 ns on a scan output, at the slow corner). Each buffer that
# alone drives or takes a port is moved to the core's edge next to its pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  set master [$inst getMaster]
  if { ![string match "sg13g2_buf_*" [$master getName]] } {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2 }]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$master getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 850 "$moved port buffers moved beside their pins"
detailed_placement

# The flow sizes for slew and load only until the clock tree. Repairing setup
# here, on placement parasitics, lets placed timing show the logic and not
# unsized drivers, and leaves the tree's repair less to do.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 3
report_tns -digits 3

# every supply pin on its net, and both grids whole
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      incr open_supplies
    }
  }
}
if { $open_supplies > 0 } {
  utl::error FLW 851 "$open_supplies supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# macros fixed, inside the core, apart from each other
set macros [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]
foreach inst $macros {
  set box [$inst getBBox]
  if { ![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 852 "macro [$inst getName] is not fixed inside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      utl::error FLW 853 "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# every endpoint constrained
set report $::env(REPORTS_DIR)/3_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set file [open $report]
set unconstrained [string trim [read $file]]
close $file
if { $unconstrained != "" } {
  utl::error FLW 854 "unconstrained endpoints, listed in $report"
}

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
