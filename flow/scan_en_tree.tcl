# scan_en distribution tree
#
# Slew repair alone left scan_en a string of small buffers, 7.3 ns deep at the
# slow corner. Here the scan enables and clock-gate test enables are clustered
# by place into groups of at most the fanout limit, each group gets a buffer at
# its centre, and so on up to one root beside the pin. It runs once global
# placement has placed the loads; detailed placement legalizes the buffers.

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set fanouts $::env(SCAN_EN_TREE_FANOUTS)
set masters $::env(SCAN_EN_TREE_BUFFERS)
set spans [lmap span $::env(SCAN_EN_TREE_SPANS) { expr { round($span * [$block getDbUnitsPerMicron]) } }]

set port [$block findBTerm scan_en]
if { $port == "NULL" || [$port getNet] == "NULL" } {
  utl::error FLW 861 "scan_en has no net"
}
set source_net [$port getNet]

# loads by query: each scan flop's and clock gate's scan enable
set loads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^sg13g2_(sdfrbp|slgcp)} $master] } {
    continue
  }
  set enable [$inst findITerm SCE]
  if { $enable == "NULL" || [$enable getNet] == "NULL" } {
    utl::error FLW 862 "[$inst getName] has no scan enable net"
  }
  lappend loads $enable
}

# Every load must hang on scan_en through buffers alone, and scan_en must
# reach nothing else.
set old_buffers {}
set old_nets {}
set reached 0
set pending [list $source_net]
while { [llength $pending] } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend old_nets $net
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_buf_\d+$} $master] } {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm X] getNet]
    } elseif { [regexp {^sg13g2_(sdfrbp|slgcp)} $master] && [[$iterm getMTerm] getName] == "SCE" } {
      incr reached
    } else {
      utl::error FLW 863 "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] ($master)"
    }
  }
}
if { $reached != [llength $loads] } {
  utl::error FLW 864 "scan_en reaches $reached of [llength $loads] scan enables"
}

# take the old distribution out
foreach iterm $loads {
  $iterm disconnect
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net [lrange $old_nets 1 end] {
  odb::dbNet_destroy $net
}

proc place_of { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Cut the items into k groups by halving along the longer side of their box,
# each part getting a share of items in proportion to its share of groups. A
# group wider and taller than the level's span in sum is halved again: a
# group that straddles a macro would otherwise hang a long wire on its buffer.
proc split_groups { items groups span } {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $groups == 1 } {
    if { $width + $height <= $span || [llength $items] == 1 } {
      return [list $items]
    }
    set groups 2
  }
  set sorted [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $items]
  set left [expr { $groups / 2 }]
  set count [expr { [llength $items] * $left / $groups }]
  return [concat [split_groups [lrange $sorted 0 $count-1] $left $span] \
            [split_groups [lrange $sorted $count end] [expr { $groups - $left }] $span]]
}

proc centre { items } {
  set x 0
  set y 0
  foreach item $items {
    set x [expr { $x + [lindex $item 0] }]
    set y [expr { $y + [lindex $item 1] }]
  }
  return [list [expr { round(double($x) / [llength $items]) }] [expr { round(double($y) / [llength $items]) }]]
}

proc add_buffer { block master level index x y core } {
  set inst [odb::dbInst_create $block $master "scan_en_tree_${level}_$index"]
  set box [$inst getBBox]
  set x [expr { min(max($x - [$box getDX] / 2, [$core xMin]), [$core xMax] - [$box getDX]) }]
  set y [expr { min(max($y - [$box getDY] / 2, [$core yMin]), [$core yMax] - [$box getDY]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "scan_en_${level}_$index"]
  [$inst findITerm X] connect $net
  return [list $inst $net]
}

# Levels from the loads up. An item is {x y load}: a pin at the first level,
# the index of a group of the level below after that. The last level holds one
# group, the root, which stands beside the pin so that the port drives one
# buffer.
set items [lmap iterm $loads { concat [place_of $iterm] [list $iterm] }]
set levels {}
while { 1 } {
  set span [expr { [llength $levels] < [llength $spans] ? [lindex $spans [llength $levels]] : 1 << 40 }]
  set fanout [lindex $fanouts [expr { min([llength $levels], [llength $fanouts] - 1) }]]
  set groups [split_groups $items [expr { ([llength $items] + $fanout - 1) / $fanout }] $span]
  lappend levels $groups
  if { [llength $groups] == 1 } {
    break
  }
  set index 0
  set items [lmap group $groups { concat [centre $group] [list [incr index]] }]
}
set depth [llength $levels]
set pin [$port getBBox]

set inputs {}
set count 0
for { set level 0 } { $level < $depth } { incr level } {
  set master [$db findMaster [lindex $masters [expr { min($level, [llength $masters] - 1) }]]]
  set below $inputs
  set inputs {}
  set index 0
  foreach group [lindex $levels $level] {
    if { $level == $depth - 1 } {
      set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
      set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    } else {
      lassign [centre $group] x y
    }
    lassign [add_buffer $block $master [expr { $depth - $level }] $index $x $y $core] inst net
    foreach item $group {
      set load [lindex $item 2]
      if { $level > 0 } {
        set load [lindex $below $load-1]
      }
      $load connect $net
    }
    lappend inputs [$inst findITerm A]
    incr index
    incr count
  }
}
[lindex $inputs 0] connect $source_net

# The repairs after placement size and rebuffer every net that they judge
# free of timing, scan_en's among them, since it is held at 0 in func: the
# tree's cells and nets are kept as built.
foreach inst [$block getInsts] {
  if { [string match scan_en_tree_* [$inst getName]] } {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
}
$source_net setDoNotTouch 1

global_connect
utl::info FLW 865 "scan_en tree: [llength $loads] loads, $depth levels, $count buffers."
