# Scan flops in place of plain ones

# This runs straight after the floorplan, ahead of the power grid, so that the
# grid, placement and repair all see the larger scan cells. The twin of
# sg13g2_dfrbp_1 is sg13g2_sdfrbp_1, and so on.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 801 "scan_en has no net in the netlist"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { ![regexp {^sg13g2_(df\w+)$} $name -> flavour] } {
    continue
  }
  set twin [$db findMaster sg13g2_s$flavour]
  if { $twin == "NULL" } {
    utl::error FLW 802 "[$inst getName] ($name) has no scan twin"
  }

  # rename the old cell, then build the twin under its name
  set inst_name [$inst getName]
  $inst rename "${inst_name}__plain"
  set scan_inst [odb::dbInst_create $block $twin $inst_name 0 [$inst getModule]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set scan_iterm [$scan_inst findITerm $pin]
    if { $scan_iterm == "NULL" } {
      utl::error FLW 803 "$twin lacks pin $pin of $name"
    }
    $scan_iterm connect $net
  }
  odb::dbInst_destroy $inst

  # Each flop holds its own value in shift until the chains are stitched.
  set q_iterm [$scan_inst findITerm Q]
  set q_net [$q_iterm getNet]
  if { $q_net == "NULL" } {
    set q_net [odb::dbNet_create $block "${inst_name}__q"]
    $q_iterm connect $q_net
  }
  [$scan_inst findITerm SCD] connect $q_net
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

utl::info FLW 804 "Swapped $swapped flops for their scan twins."
