# Distribution trees of scan_en and the core reset
#
# Slew repair alone leaves a net of thousands of loads a string of small
# buffers, 6 to 8 ns deep at the slow corner. Each row of the table in
# DISTRIBUTION_TREES names a source, its loads, the fanout and span of each
# level and the buffer cells. The loads are clustered by place into groups of
# at most the fanout, each group gets a buffer at its centre, and so on up to
# one root. It runs once global placement has placed the loads; detailed
# placement legalizes the buffers.

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]

proc tree_buffer { inst } {
  return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}

proc tree_inverter { inst } {
  return [regexp {^sg13g2_inv_\d+$} [[$inst getMaster] getName]]
}

proc tree_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc tree_place { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The net of a port, or of an instance's pin, followed forward through
# buffers: a list of nets.
proc tree_nets_from { block name } {
  if { [regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name] } {
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" || [$inst findITerm $pin_name] == "NULL" } {
      utl::error FLW 890 "no pin $name"
    }
    set net [[$inst findITerm $pin_name] getNet]
  } else {
    set port [$block findBTerm $name]
    if { $port == "NULL" } {
      utl::error FLW 891 "no port $name"
    }
    set net [$port getNet]
  }
  if { $net == "NULL" } {
    utl::error FLW 892 "$name has no net"
  }
  set nets {}
  set pending [list $net]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [tree_buffer [$iterm getInst]] } {
        lappend pending [[tree_output [$iterm getInst]] getNet]
      }
    }
  }
  return $nets
}

# Source {port NAME} is the port's net. Source {driver CELLS PIN=NAME...} is
# the output net of the one cell of master CELLS whose input PIN is fed by
# each NAME (a port or INSTANCE/PIN) through buffers; the net's name is synthesis's own
# and changes from one netlist to the next, so the driver is found by what
# feeds it. Returns {net driver}, the driver NULL for a port.
proc tree_source { block spec } {
  set kind [lindex $spec 0]
  if { $kind == "port" } {
    set port [$block findBTerm [lindex $spec 1]]
    if { $port == "NULL" || [$port getNet] == "NULL" } {
      utl::error FLW 861 "[lindex $spec 1] has no net"
    }
    return [list [$port getNet] NULL]
  }
  if { $kind != "driver" } {
    utl::error FLW 893 "unknown tree source $spec"
  }
  set pattern [lindex $spec 1]
  set candidates {}
  foreach input [lrange $spec 2 end] {
    set found {}
    if { ![regexp {^([^=]+)=(.+)$} $input -> pin_name from] } {
      utl::error FLW 860 "tree source input $input is not PIN=NAME"
    }
    foreach net [tree_nets_from $block $from] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] == $pin_name && [string match $pattern [[$inst getMaster] getName]] } {
          lappend found [$inst getName]
        }
      }
    }
    if { $input == [lindex $spec 2] } {
      set candidates [lsort -unique $found]
    } else {
      set candidates [lsort -unique [lmap inst $found { expr { $inst in $candidates ? $inst : [continue] } }]]
    }
  }
  if { [llength $candidates] != 1 } {
    utl::error FLW 894 "[llength $candidates] cells match tree source $spec"
  }
  set driver [$block findInst [lindex $candidates 0]]
  return [list [[tree_output $driver] getNet] $driver]
}

# The cell that drives an instance's pin, back through buffers and inverters.
proc tree_gate { block inst_name pin_name } {
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" || [$inst findITerm $pin_name] == "NULL" } {
    utl::error FLW 895 "no pin $inst_name/$pin_name"
  }
  set net [[$inst findITerm $pin_name] getNet]
  while { 1 } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" || !([tree_buffer $driver] || [tree_inverter $driver]) } {
      return $driver
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
}

# A load rule is {all CELLS PIN}: every such pin of the block is a load; {any
# CELLS PIN}: such a pin may be a load; {gate INSTANCE PIN}: one input of the
# cell that drives this pin is a load. The gate is found from the flop it
# feeds, since synthesis names the gate anew on every run.
proc tree_rule_match { block rule iterm } {
  lassign $rule kind name pin_name
  set inst [$iterm getInst]
  if { $kind == "gate" } {
    return [expr { $inst == [tree_gate $block $name $pin_name] }]
  }
  if { [[$iterm getMTerm] getName] != $pin_name } {
    return 0
  }
  return [string match $name [[$inst getMaster] getName]]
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

proc place_at { inst x y core } {
  set box [$inst getBBox]
  set x [expr { min(max($x - [$box getDX] / 2, [$core xMin]), [$core xMax] - [$box getDX]) }]
  set y [expr { min(max($y - [$box getDY] / 2, [$core yMin]), [$core yMax] - [$box getDY]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc build_tree { block db core units name source rules fanouts spans masters root } {
  lassign [tree_source $block $source] source_net driver
  set spans [lmap span $spans { expr { round($span * $units) } }]

  # Pins that the source reaches through buffers and pairs of inverters,
  # which the timing-driven placement may have put on the net: each a load of
  # the table, and every load of an 'all' or 'gate' rule among them.
  set loads {}
  set old_buffers {}
  set old_nets {}
  set pending [list [list $source_net 0]]
  while { [llength $pending] } {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    lappend old_nets $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [tree_buffer $inst] || [tree_inverter $inst] } {
        lappend old_buffers $inst
        lappend pending [list [[tree_output $inst] getNet] [expr { $inverted ^ [tree_inverter $inst] }]]
        continue
      }
      if { $inverted } {
        utl::error FLW 866 "$name reaches [$inst getName]/[[$iterm getMTerm] getName] through an odd number of inverters"
      }
      set matched 0
      foreach rule $rules {
        if { [tree_rule_match $block $rule $iterm] } {
          set matched 1
          break
        }
      }
      if { !$matched } {
        utl::error FLW 863 "$name reaches [$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
      }
      lappend loads $iterm
    }
  }
  foreach rule $rules {
    lassign $rule kind cells pin_name
    if { $kind == "any" } {
      continue
    }
    set expected 0
    set reached 0
    if { $kind == "gate" } {
      set expected 1
      foreach iterm $loads {
        if { [tree_rule_match $block $rule $iterm] } {
          incr reached
        }
      }
    }
    foreach inst [expr { $kind == "gate" ? {} : [$block getInsts] }] {
      set iterm [$inst findITerm $pin_name]
      if { $iterm == "NULL" || ![tree_rule_match $block $rule $iterm] } {
        continue
      }
      incr expected
      if { $iterm in $loads } {
        incr reached
      }
    }
    if { $expected == 0 || $reached != $expected } {
      utl::error FLW 864 "$name reaches $reached of $expected pins of rule $rule"
    }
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

  # Levels from the loads up. An item is {x y load}: a pin at the first
  # level, the index of a group of the level below after that. The last
  # level holds one group, the root.
  set items [lmap iterm $loads { concat [tree_place [$iterm getInst]] [list $iterm] }]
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

  # The root stands beside the source: the port's pin, or the driver. With
  # root 'centre', the root goes to the centre of the last level's groups,
  # and the driver and the cells named after it move there with it.
  if { [lindex $root 0] == "centre" } {
    if { $driver == "NULL" } {
      utl::error FLW 899 "$name: a port's tree has its root at the pin"
    }
    lassign [centre [lindex $levels end 0]] root_x root_y
    foreach inst [concat [list $driver] [lmap pattern [lrange $root 1 end] { $block findInst $pattern }]] {
      if { $inst == "NULL" } {
        utl::error FLW 896 "$name: a cell to move with the root is missing ($root)"
      }
      place_at $inst $root_x $root_y $core
    }
  } elseif { $driver == "NULL" } {
    set pin [[lindex [$source_net getBTerms] 0] getBBox]
    set root_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
    set root_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  } else {
    lassign [tree_place $driver] root_x root_y
  }

  set inputs {}
  set count 0
  for { set level 0 } { $level < $depth } { incr level } {
    set master [$db findMaster [lindex $masters [expr { min($level, [llength $masters] - 1) }]]]
    set below $inputs
    set inputs {}
    set index 0
    foreach group [lindex $levels $level] {
      if { $level == $depth - 1 } {
        set x $root_x
        set y $root_y
      } else {
        lassign [centre $group] x y
      }
      set inst [odb::dbInst_create $block $master "${name}_tree_[expr { $depth - $level }]_$index"]
      place_at $inst $x $y $core
      set net [odb::dbNet_create $block "${name}_[expr { $depth - $level }]_$index"]
      [$inst findITerm X] connect $net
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
  # free of timing, and scan_en's is, since func holds it at 0: the tree's
  # cells and nets are kept as built.
  foreach inst [$block getInsts] {
    if { [string match ${name}_tree_* [$inst getName]] } {
      $inst setDoNotTouch 1
      [[$inst findITerm X] getNet] setDoNotTouch 1
    }
  }
  $source_net setDoNotTouch 1

  utl::info FLW 865 "$name tree: [llength $loads] loads, $depth levels, $count buffers."
}

# table: a tree to each block of lines, its seven fields as Tcl lists
set table [open $::env(DISTRIBUTION_TREES)]
set rows {}
set row ""
foreach line [concat [split [read $table] \n] [list ""]] {
  if { [regexp {^\s*#} $line] } {
    continue
  }
  if { [string trim $line] != "" } {
    append row " $line"
    continue
  }
  if { $row == "" } {
    continue
  }
  if { [llength $row] != 7 } {
    utl::error FLW 897 "tree table row of [llength $row] fields, not 7: $row"
  }
  lappend rows $row
  set row ""
}
close $table
if { ![llength $rows] } {
  utl::error FLW 898 "the tree table $::env(DISTRIBUTION_TREES) has no row"
}

foreach row $rows {
  build_tree $block $db $core $units {*}$row
}
global_connect
