# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set stripe [expr { 4 * [[[lindex [$block getRows] 0] getSite] getHeight] }]

proc is_buffer { inst } {
  return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc clock_root { net } {
  # back through clock gates, buffers and inverters to a port
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input == "NULL" } {
      set inputs [lmap iterm [$inst getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
      if { [llength $inputs] != 1 } {
        return ""
      }
      set input [lindex $inputs 0]
    }
    set net [$input getNet]
  }
  return ""
}

proc remove_dangling { net } {
  # take out a net that drives nothing, with its driver and what fed only that
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  set driver [net_driver $net]
  set inputs {}
  if { $driver != "" } {
    set inst [$driver getInst]
    if { ![is_buffer $inst] && ![regexp {^sg13g2_tie} [[$inst getMaster] getName]] } {
      return
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dangling $input
  }
}

# scan flops by clock domain, found by tracing each clock pin to its port
# A synchronizer's stages stay together in stage order, so no chain ends on a
# first stage.
set units {}
set roots {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] == "NULL" } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock_name [$clock_net getName]
  if { ![dict exists $roots $clock_name] } {
    dict set roots $clock_name [clock_root $clock_net]
  }
  set domain [dict get $roots $clock_name]
  if { $domain == "" } {
    utl::error FLW 841 "no clock port found behind [$inst getName]"
  }
  set name [$inst getName]
  if { [regexp {^(.*sync_reg)\\?\[(\d+)\\?\]} $name -> key stage] } {
    dict set synchronizers $domain $key $stage $inst
    continue
  }
  dict lappend units $domain [list $inst]
}
if { [info exists synchronizers] } {
  dict for { domain keys } $synchronizers {
    dict for { key stages } $keys {
      set members [lmap stage [lsort -integer [dict keys $stages]] { dict get $stages $stage }]
      dict lappend units $domain $members
    }
  }
}

# serpentine over stripes four rows high, from the north-west corner
set chain 0
set chains {}
foreach { domain count } [string map {: " "} $::env(SCAN_CHAINS)] {
  if { ![dict exists $units $domain] } {
    utl::error FLW 842 "no scan flops in clock domain $domain"
  }
  set keyed {}
  foreach unit [dict get $units $domain] {
    set box [[lindex $unit 0] getBBox]
    set row [expr { ([$core yMax] - [$box yMin]) / $stripe }]
    set x [expr { $row % 2 == 0 ? [$box xMin] : -[$box xMin] }]
    lappend keyed [list $row $x $unit]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  # equal cuts, a unit never split
  set total 0
  foreach entry $ordered {
    incr total [llength [lindex $entry 2]]
  }
  set taken 0
  set part 0
  set members {}
  foreach entry $ordered {
    lappend members {*}[lindex $entry 2]
    incr taken [llength [lindex $entry 2]]
    if { $taken >= round(double($total) * ($part + 1) / $count) && $part < $count - 1 } {
      lappend chains [list [expr { $chain + $part }] $domain $members]
      set members {}
      incr part
    }
  }
  lappend chains [list [expr { $chain + $part }] $domain $members]
  incr chain $count
}

# stitch: scan_in[k], flop to flop, scan_out[k]
set buffer_master [$db findMaster sg13g2_buf_2]
foreach entry $chains {
  lassign $entry index domain members

  set in_port [$block findBTerm "scan_in\[$index\]"]
  set in_net [$in_port getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_chain_in_$index"]
    $in_port connect $in_net
  }
  while { 1 } {
    set loads [lmap iterm [$in_net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
    if { [llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]] } {
      break
    }
    set in_net [[[lindex $loads 0] getInst] findITerm X] getNet]
  }

  # Every port must switch behind a buffer. A scan input that nothing read
  # before the chains has none, so it gets its own beside the pin.
  if { $in_net == [$in_port getNet] } {
    set buffered [odb::dbNet_create $block "scan_chain_in_buffered_$index"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_chain_in_buffer_$index"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm X] connect $buffered
    set pin_box [$in_port getBBox]
    $buffer setLocation [expr { max([$pin_box xMin], [$core xMin]) }] \
      [expr { min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getBBox] getDY]) }]
    $buffer setPlacementStatus PLACED
    set in_net $buffered
  }

  set previous $in_net
  foreach inst $members {
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # a new buffer drives scan_out; the tie that held it low goes
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_port getNet]
  set out_net [odb::dbNet_create $block "scan_chain_out_$index"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_chain_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  set last_box [[lindex $members end] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED
  $out_port disconnect
  $out_port connect $out_net
  if { $old_net != "NULL" } {
    remove_dangling $old_net
  }
}

# the new buffers join the supplies
global_connect

# chain lists for the floorplan check and the shift simulation
set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "# rast scan chains, each from scan_in to scan_out in shift order"
foreach entry $chains {
  lassign $entry index domain members
  puts $file "chain $index $domain scan_in\[$index\] scan_out\[$index\] [llength $members]"
  foreach inst $members {
    puts $file [string map {\\ ""} [$inst getName]]
  }
  utl::info FLW 843 "Scan chain $index ($domain): [llength $members] flops."
}
close $file
