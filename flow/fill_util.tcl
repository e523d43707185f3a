# Metal fill taken out of boxes

# fill_bins BIN sorts every fill shape into square bins of BIN database units
# by layer, each entry {FILL X0 Y0 X1 Y1}.
proc fill_bins { bin } {
  set bins [dict create]
  foreach fill [[ord::get_db_block] getFills] {
    set rect [$fill getRect]
    set layer [[$fill getTechLayer] getName]
    for { set x [expr { [$rect xMin] / $bin }] } { $x <= [$rect xMax] / $bin } { incr x } {
      for { set y [expr { [$rect yMin] / $bin }] } { $y <= [$rect yMax] / $bin } { incr y } {
        dict lappend bins "$layer $x $y" [list $fill [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $bins
}

# fill_clear BOXES destroys every fill shape that overlaps a box of BOXES, each
# {LAYER X0 Y0 X1 Y1} in database units, and returns their count.
proc fill_clear { boxes } {
  set block [ord::get_db_block]
  set bin [expr { 20 * [$block getDbUnitsPerMicron] }]
  set bins [fill_bins $bin]

  set doomed [dict create]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    for { set x [expr { $x0 / $bin }] } { $x <= $x1 / $bin } { incr x } {
      for { set y [expr { $y0 / $bin }] } { $y <= $y1 / $bin } { incr y } {
        if { ![dict exists $bins "$layer $x $y"] } {
          continue
        }
        foreach item [dict get $bins "$layer $x $y"] {
          lassign $item fill f0 g0 f1 g1
          if { $f0 < $x1 && $f1 > $x0 && $g0 < $y1 && $g1 > $y0 } {
            dict set doomed $fill 1
          }
        }
      }
    }
  }

  foreach fill [dict keys $doomed] {
    odb::dbFill_destroy $fill
  }
  return [dict size $doomed]
}

# fill_routing_layers gives the routing layers from the bottom up.
proc fill_routing_layers {} {
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] eq "ROUTING" } {
      lappend layers [$layer getName]
    }
  }
  return $layers
}

# fill_space_clear RULES destroys every fill shape closer to other metal on its
# layer than the rules' space_to_non_fill, and returns their count. Other metal
# is every net's wires and vias, special wires, pins, and the pins and
# obstructions of every cell.
proc fill_space_clear { rules } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr { 10 * $dbu }]

  set space [dict create]
  foreach { layer value } [exec python3 -c {
import json, sys
for layer in json.load(open(sys.argv[1]))["layers"].values():
    print(layer["name"], layer["non-opc"]["space_to_non_fill"])
} $rules] {
    dict set space $layer [expr { round($value * $dbu) }]
  }

  set bins [fill_bins $bin]

  set doomed [dict create]
  set probe { { layer x0 y0 x1 y1 } {
    upvar bins bins space space bin bin doomed doomed
    if { ![dict exists $space $layer] } {
      return
    }
    set gap [dict get $space $layer]
    set x0 [expr { $x0 - $gap }] ; set y0 [expr { $y0 - $gap }]
    set x1 [expr { $x1 + $gap }] ; set y1 [expr { $y1 + $gap }]
    for { set x [expr { $x0 / $bin }] } { $x <= $x1 / $bin } { incr x } {
      for { set y [expr { $y0 / $bin }] } { $y <= $y1 / $bin } { incr y } {
        if { ![dict exists $bins "$layer $x $y"] } {
          continue
        }
        foreach item [dict get $bins "$layer $x $y"] {
          lassign $item fill f0 g0 f1 g1
          if { $f0 < $x1 && $f1 > $x0 && $g0 < $y1 && $g1 > $y0 } {
            dict set doomed $fill 1
          }
        }
      }
    }
  } }

  # wires and vias
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    $shapes begin $wire
    while { [$shapes next $shape] } {
      if { ![$shape isVia] } {
        apply $probe [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        continue
      }
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] vx vy
      foreach box [$via getBoxes] {
        apply $probe [[$box getTechLayer] getName] [expr { $vx + [$box xMin] }] [expr { $vy + [$box yMin] }] \
          [expr { $vx + [$box xMax] }] [expr { $vy + [$box yMax] }]
      }
    }
  }

  # special wires, without their vias, which lie inside the straps
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] } {
          apply $probe [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }

  # pins
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        apply $probe [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }

  # cells
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set transform [$inst getTransform]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
        continue
      }
      set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $transform apply $rect
      apply $probe [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }

  foreach fill [dict keys $doomed] {
    odb::dbFill_destroy $fill
  }
  return [dict size $doomed]
}
