# Metal fill taken out of boxes

# fill_clear BOXES destroys every fill shape that overlaps a box of BOXES, each
# {LAYER X0 Y0 X1 Y1} in database units, and returns their count.
proc fill_clear { boxes } {
  set block [ord::get_db_block]
  set bin [expr { 20 * [$block getDbUnitsPerMicron] }]

  set bins [dict create]
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    set layer [[$fill getTechLayer] getName]
    for { set x [expr { [$rect xMin] / $bin }] } { $x <= [$rect xMax] / $bin } { incr x } {
      for { set y [expr { [$rect yMin] / $bin }] } { $y <= [$rect yMax] / $bin } { incr y } {
        dict lappend bins "$layer $x $y" $fill
      }
    }
  }

  set doomed [dict create]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    for { set x [expr { $x0 / $bin }] } { $x <= $x1 / $bin } { incr x } {
      for { set y [expr { $y0 / $bin }] } { $y <= $y1 / $bin } { incr y } {
        if { ![dict exists $bins "$layer $x $y"] } {
          continue
        }
        foreach fill [dict get $bins "$layer $x $y"] {
          set rect [$fill getRect]
          if { [$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0 } {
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
