# Metal fill to the die's edge, kept clear of the clock nets
#
# The flow's density fill covers the core. The margin between the core and
# the die's edge takes fill too, by the same rules, which keep it 1 um from
# the edge; the core's fill counts as metal there.
#
# The clock nets switch twice a cycle, so fill beside them costs the most power
# for its density. Fill within FILL_CLOCK_CLEARANCE (um) of a clock wire on its
# own layer goes, and so does fill over or under the wire, within
# FILL_CLOCK_OVERLAP (um) of it, on the layers next to it. Only the layers of
# FILL_CLOCK_LAYERS are cleared: the others need all their fill for density.

source [file join [file dirname [info script]] fill_util.tcl]

set fill_block [ord::get_db_block]
set fill_dbu [$fill_block getDbUnitsPerMicron]
set fill_die [$fill_block getDieArea]
density_fill -rules $::env(FILL_CONFIG) -area [lmap value [list [$fill_die xMin] [$fill_die yMin] [$fill_die xMax] [$fill_die yMax]] \
  { expr { double($value) / $fill_dbu } }]

set fill_clearance [expr { round($::env(FILL_CLOCK_CLEARANCE) * $fill_dbu) }]
set fill_overlap [expr { round($::env(FILL_CLOCK_OVERLAP) * $fill_dbu) }]

set fill_layers [fill_routing_layers]
set fill_boxes {}
set fill_shape [odb::dbShape]
set fill_shapes [odb::dbWireShapeItr]
foreach net [$fill_block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" } {
    continue
  }
  $fill_shapes begin [$net getWire]
  while { [$fill_shapes next $fill_shape] } {
    if { [$fill_shape isVia] } {
      continue
    }
    set wire_layer [[$fill_shape getTechLayer] getName]
    set index [lsearch -exact $fill_layers $wire_layer]
    foreach layer [lrange $fill_layers [expr { max($index - 1, 0) }] [expr { $index + 1 }]] {
      if { $layer ni $::env(FILL_CLOCK_LAYERS) } {
        continue
      }
      set margin [expr { $layer eq $wire_layer ? $fill_clearance : $fill_overlap }]
      lappend fill_boxes [list $layer [expr { [$fill_shape xMin] - $margin }] [expr { [$fill_shape yMin] - $margin }] \
        [expr { [$fill_shape xMax] + $margin }] [expr { [$fill_shape yMax] + $margin }]]
    }
  }
}

set fill_cleared [fill_clear $fill_boxes]
utl::info FLW 940 "Fill: $fill_cleared shapes cleared from the clock nets, [llength [$fill_block getFills]] left."
